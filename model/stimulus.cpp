// Stimulus construction

#include "stimulus.h"

#include <algorithm>

namespace kangaroo {

uint64_t mix(uint64_t value)
{
    value += 0x9E3779B97F4A7C15ull;
    value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
    value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
    return value ^ (value >> 31);
}

uint64_t Random::next()
{
    state_ = mix(state_);
    return state_;
}

// Scene

namespace {

int triangle(int value, int period)
{
    int phase = value % period;
    return phase < period / 2 ? phase : period - phase;
}

}  // namespace

int Scene::radiance(int frame, int row, int x, int width) const
{
    int block = (frame * 56 + row * 3) % std::max(width - 40, 1);
    if (x >= block && x < block + 40)
        return frame % 2 ? 500 : 30000;

    switch ((x / 64 + row / 2) % 6) {
    case 2:
        return 12000 + 40 * triangle(x, 128);
    case 4:
        return 2980 + (x % 64) * 6;
    case 5:
        return 60000 + (x % 64) * 80;
    default:
        return 150 + 26 * triangle(x + 7 * row, 256);
    }
}

int Scene::noise(int frame, int row, int x, bool is_short) const
{
    uint64_t hash = mix(seed_ ^ uint64_t(frame) << 40 ^ uint64_t(row) << 20 ^ uint64_t(x) ^
                        uint64_t(is_short) << 60);
    int value = int(hash & 31) + int(hash >> 5 & 31) - 31;
    return is_short ? value / 2 : value;
}

std::vector<int> Scene::row(int frame, int row, bool is_short, int width) const
{
    std::vector<int> pixels(width);
    for (int x = 0; x < width; ++x) {
        int light = radiance(frame, row, x, width);
        int value = (is_short ? light / 16 : light) + noise(frame, row, x, is_short);
        pixels[x] = std::clamp(value, 0, 4095);
    }
    return pixels;
}

// Frames and rows

std::vector<std::pair<bool, int>> standard_order(int rows, int stagger)
{
    std::vector<std::pair<bool, int>> order;
    for (int r = 0; r <= stagger && r < rows; ++r)
        order.emplace_back(false, r);
    for (int r = 0; r < rows; ++r) {
        order.emplace_back(true, r);
        if (r + stagger + 1 < rows)
            order.emplace_back(false, r + stagger + 1);
    }
    return order;
}

void Stimulus::power_up()
{
    for (int i = 0; i < 10; ++i) {
        StimulusLine line;
        line.pix_rst_n = false;
        line.presetn = false;
        lines.push_back(line);
    }
}

void Stimulus::idle(int64_t cycles)
{
    for (int64_t i = 0; i < cycles; ++i)
        lines.emplace_back();
}

void Stimulus::idle_until(int64_t cycle)
{
    if (cycle < now())
        throw ModelError("stimulus already runs past the requested cycle");
    idle(cycle - now());
}

int64_t Stimulus::row(bool is_short, int index, const std::vector<int>& pixels,
                      const RowShape& shape)
{
    int beats = shape.beats >= 0 ? shape.beats : int(pixels.size()) / 2;
    int64_t start = now();
    if (!is_short && index == 0)
        frame_starts.push_back(start);

    for (int k = 0; k < beats; ++k) {
        StimulusLine line;
        line.valid = true;
        line.start = k == 0;
        line.end = shape.end && k == beats - 1;
        line.is_short = is_short;
        line.row = index;
        int first = 2 * k < int(pixels.size()) ? pixels[2 * k] : random_.below(4096);
        int second = 2 * k + 1 < int(pixels.size()) ? pixels[2 * k + 1] : random_.below(4096);
        line.data = uint32_t(first) | uint32_t(second) << 12;
        if (shape.scramble && k > 0) {
            line.row = random_.below(1024);
            line.is_short = random_.chance(50);
        }
        lines.push_back(line);

        for (const auto& [after, clocks] : shape.gaps)
            if (after == k)
                idle(clocks);
    }

    if (is_short)
        short_rows.emplace_back(start, now() - 1);

    // Beats outside any row
    if (shape.stray > 0) {
        idle(3);
        for (int k = 0; k < shape.stray; ++k) {
            StimulusLine line;
            line.valid = true;
            line.data = uint32_t(random_.next() & 0xFFFFFF);
            line.row = index;
            line.is_short = is_short;
            lines.push_back(line);
        }
    }
    return start;
}

int64_t Stimulus::frame(const Scene& scene, int frame_number, const FrameShape& shape)
{
    std::vector<std::pair<bool, int>> order =
        shape.order.empty() ? standard_order(shape.rows, shape.stagger) : shape.order;
    int64_t start = now();

    for (size_t i = 0; i < order.size(); ++i) {
        auto [is_short, index] = order[i];
        RowShape row_shape;
        if (shape.shape_row)
            shape.shape_row(is_short, index, row_shape);
        std::vector<int> pixels = scene.row(frame_number, index, is_short, shape.width);
        if (shape.paint_row)
            shape.paint_row(is_short, index, pixels);
        row(is_short, index, pixels, row_shape);
        if (i + 1 < order.size())
            idle(row_shape.gap_after >= 0 ? row_shape.gap_after : shape.row_gap);
    }
    return start;
}

void Stimulus::truncate(int64_t length)
{
    lines.resize(length);
    while (!frame_starts.empty() && frame_starts.back() >= length)
        frame_starts.pop_back();
    while (!short_rows.empty() && short_rows.back().first >= length)
        short_rows.pop_back();
    if (!short_rows.empty() && short_rows.back().second >= length)
        throw ModelError("stimulus cut inside a short row");
}

// Per cycle controls

StimulusLine& Stimulus::line_at(int64_t cycle)
{
    if (cycle < 0 || cycle >= now())
        throw ModelError("control set outside the stimulus");
    return lines[cycle];
}

void Stimulus::set_allow(int exposure, int64_t first, int64_t count, bool value)
{
    for (int64_t t = first; t < first + count; ++t)
        line_at(t).allow[exposure] = value;
}

void Stimulus::set_ready(int exposure, int64_t first, int64_t count, bool value)
{
    for (int64_t t = first; t < first + count; ++t)
        line_at(t).ready[exposure] = value;
}

void Stimulus::pix_reset(int64_t first, int64_t count)
{
    for (int64_t t = first; t < first + count; ++t)
        line_at(t).pix_rst_n = false;
}

void Stimulus::apb_reset(int64_t first, int64_t count)
{
    for (int64_t t = first; t < first + count; ++t)
        line_at(t).presetn = false;
}

void Stimulus::set_scan_mode(int64_t first, int64_t count)
{
    for (int64_t t = first; t < first + count; ++t)
        line_at(t).scan_mode = true;
}

void Stimulus::pix_reset_pulse(int64_t cycle)
{
    line_at(cycle).pix_pulse = true;
}

void Stimulus::restart_dma(int64_t cycle)
{
    line_at(cycle).dma_restart = true;
}

void Stimulus::scramble_idle(int64_t first, int64_t last)
{
    for (int64_t t = first; t <= last && t < now(); ++t) {
        StimulusLine& line = line_at(t);
        if (line.valid)
            continue;
        line.data = uint32_t(random_.next() & 0xFFFFFF);
        line.row = random_.below(1024);
        line.is_short = random_.chance(50);
        line.start = random_.chance(20);
        line.end = random_.chance(20);
    }
}

}  // namespace kangaroo
