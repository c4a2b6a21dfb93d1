// Pixel arithmetic

#include "processing.h"

#include <algorithm>
#include <cstdlib>

namespace kangaroo {

std::array<int, knot_count> Config::reset_knots()
{
    std::array<int, knot_count> knot{};
    for (int i = 0; i < knot_count; ++i)
        knot[i] = 16 + 4 * i;
    return knot;
}

bool Config::operator==(const Config& other) const
{
    return history_enable == other.history_enable && row_width == other.row_width &&
           stagger == other.stagger && ratio == other.ratio && threshold == other.threshold &&
           knee == other.knee && slope == other.slope && motion_limit == other.motion_limit &&
           frame_height == other.frame_height && knot == other.knot;
}

int shift_down(int64_t value, int bits)
{
    int64_t divisor = int64_t(1) << bits;
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
        --quotient;
    return int(quotient);
}

// Noise model

int noise_sigma(const std::array<int, knot_count>& knot, int history)
{
    int index = history >> 8;
    int fraction = history & 0xFF;
    int step = knot[index + 1] - knot[index];
    return knot[index] + shift_down(int64_t(step) * fraction, 8);
}

int short_sigma(int sigma, int ratio)
{
    return std::min(1023, (sigma * ratio) >> 4);
}

// Weight

int sigma_limit(int sigma, int threshold)
{
    return (sigma * threshold) >> 4;
}

int blend_weight(int sad, int sigma, const std::array<int, 3>& threshold)
{
    int weight = 0;
    for (int limit : threshold)
        if (sad > sigma_limit(sigma, limit))
            ++weight;
    return weight;
}

// Motion state

int motion_step(int previous, int weight, int history_count)
{
    switch (weight) {
    case 0: {
        int average = (previous + history_count) >> 1;
        return average > 0 ? average - 1 : 0;
    }
    case 1:
        return (previous + history_count + 1) >> 1;
    case 2:
        return std::min(15, std::max(previous, history_count) + 2);
    default:
        return 15;
    }
}

// Recursive blend

int blend(int current, int history, int motion)
{
    int alpha = motion + 1;
    return history + shift_down(int64_t(current - history) * alpha + 8, 4);
}

// Merge

int merge_pixel(int long_pixel, int short_pixel, int long_motion, int short_motion,
                const Config& config)
{
    int scaled = std::min(65535, (short_pixel * config.ratio) >> 4);
    int short_weight = 0;
    if (long_pixel > config.knee)
        short_weight = std::min(16, ((long_pixel - config.knee) * config.slope) >> 8);
    bool moving = std::max(long_motion, short_motion) >= config.motion_limit;
    if (moving && short_weight > 0 && short_weight < 16)
        short_weight = short_weight >= 8 ? 16 : 0;
    return (long_pixel * (16 - short_weight) + scaled * short_weight + 8) >> 4;
}

// Window SAD

int window_sad(const std::vector<int>& difference, int first, int last, int x, int window)
{
    int half = (window - 1) / 2;
    int sad = 0;
    for (int i = -half; i <= half; ++i)
        sad += difference[std::clamp(x + i, first, last)];
    return sad;
}

// Word layouts

uint32_t history_word(int pixel0, int pixel1, int count0, int count1)
{
    return uint32_t(pixel0) | uint32_t(pixel1) << 12 | uint32_t(count0) << 24 |
           uint32_t(count1) << 28;
}

int word_pixel(uint32_t word, int lane)
{
    return int(word >> (12 * lane)) & 0xFFF;
}

int word_count(uint32_t word, int lane)
{
    return int(word >> (24 + 4 * lane)) & 0xF;
}

std::array<uint32_t, 3> pack_group(const std::array<int, 8>& pixels)
{
    std::array<uint32_t, 3> words{};
    for (int p = 0; p < 8; ++p) {
        for (int bit = 0; bit < 12; ++bit) {
            int position = 12 * p + bit;
            if (pixels[p] >> bit & 1)
                words[position / 32] |= uint32_t(1) << (position % 32);
        }
    }
    return words;
}

std::array<int, 8> unpack_group(const std::array<uint32_t, 3>& words)
{
    std::array<int, 8> pixels{};
    for (int p = 0; p < 8; ++p) {
        for (int bit = 0; bit < 12; ++bit) {
            int position = 12 * p + bit;
            if (words[position / 32] >> (position % 32) & 1)
                pixels[p] |= 1 << bit;
        }
    }
    return pixels;
}

}  // namespace kangaroo
