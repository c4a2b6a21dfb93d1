// Test cases of the testbench runs

#include "scenarios.h"

#include "registers.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <set>
#include <sstream>

namespace kangaroo {

namespace {

constexpr int64_t first_frame = 900;
constexpr int pix_reset_length = 24;
constexpr int apb_reset_length = 10;

Config history_config(int width, int stagger, int height)
{
    Config config;
    config.history_enable = 1;
    config.row_width = width;
    config.stagger = stagger;
    config.frame_height = height;
    return config;
}

// Clear the power-up flag, write the configuration and copy it at the first frame
void setup(ApbPlanner& apb, const Config& config)
{
    apb.clear(10, status_bit::pixel_reset);
    apb.configure(0, config);
    apb.update(0);
}

struct FrameLog {
    std::vector<int64_t> start;
    std::vector<int64_t> end;
};

int64_t emit(Stimulus& stimulus, FrameLog& log, const Scene& scene, int number,
             const FrameShape& shape)
{
    int64_t start = stimulus.frame(scene, number, shape);
    log.start.push_back(start);
    log.end.push_back(stimulus.now() - 1);
    return start;
}

using RowOrder = std::vector<std::pair<bool, int>>;

std::pair<bool, int> long_row(int index)
{
    return {false, index};
}

std::pair<bool, int> short_row(int index)
{
    return {true, index};
}

// Drop rows from a frame's order, as a receiver that loses them
RowOrder without(RowOrder order, const RowOrder& lost)
{
    for (const auto& row : lost) {
        auto found = std::find(order.begin(), order.end(), row);
        if (found == order.end())
            throw ModelError("a row to drop is not in the frame");
        order.erase(found);
    }
    return order;
}

RowOrder insert_after(RowOrder order, std::pair<bool, int> before, std::pair<bool, int> row)
{
    auto found = std::find(order.begin(), order.end(), before);
    if (found == order.end())
        throw ModelError("a row to insert after is not in the frame");
    order.insert(found + 1, row);
    return order;
}

// Check that every history word taken from frame first on was written for the same row
// and position in the frame before. A filler may stand only where that frame wrote no
// word, and the frames listed in full leave no pair of a normal short row without one.
void check_alignment(const BlockModel& model, const FrameLog& frames, int first,
                     const std::vector<int>& full)
{
    std::vector<PairView> pairs = model.pair_views();
    auto frame_of = [&frames](int64_t edge) {
        int frame = -1;
        for (size_t f = 0; f < frames.start.size(); ++f)
            if (edge >= frames.start[f])
                frame = int(f);
        return frame;
    };
    auto fail = [](const PairView& pair, int exposure, const std::string& text) {
        std::ostringstream message;
        message << "alignment: " << (exposure == exposure_long ? "long" : "short")
                << " pair of row " << pair.row << " position " << pair.position << " at edge "
                << pair.edge << " " << text;
        throw ModelError(message.str());
    };

    // Collect the positions that gave a write-back word
    std::vector<std::set<std::pair<int, int>>> written(frames.start.size());
    for (const PairView& pair : pairs) {
        int frame = frame_of(pair.edge);
        if (frame >= 0 && pair.wrote)
            written[frame].insert({pair.row, pair.position});
    }

    for (int f = std::max(first, 1); f < int(frames.start.size()); ++f) {
        bool covered = std::find(full.begin(), full.end(), f) != full.end();
        int64_t words = 0;
        int64_t fillers = 0;
        for (const PairView& pair : pairs) {
            if (frame_of(pair.edge) != f)
                continue;
            for (int e = 0; e < 2; ++e) {
                const TakenWord& taken = pair.history[e];
                if (!taken.taken) {
                    if (covered && pair.moves_history)
                        fail(pair, e, "takes no history word");
                    continue;
                }
                if (taken.filler) {
                    if (written[f - 1].count({pair.row, pair.position}))
                        fail(pair, e, "takes a filler where the frame before wrote a word");
                    ++fillers;
                    continue;
                }
                if (frame_of(taken.edge) != f - 1 || taken.row != pair.row ||
                    taken.position != pair.position) {
                    std::ostringstream text;
                    text << "takes the word of row " << taken.row << " position "
                         << taken.position << " written at edge " << taken.edge;
                    fail(pair, e, text.str());
                }
                ++words;
            }
        }
        std::printf("  alignment: frame %d takes %lld words and %lld fillers, each of its own "
                    "position%s\n",
                    f, (long long)words, (long long)fillers,
                    covered ? ", and no normal pair goes without" : "");
    }
}

// Pulse pix_rst_n inside a long row and cut the stimulus a few clocks after the release
int64_t pulse_pix_reset(Stimulus& stimulus, FrameLog& log, int64_t at, int64_t tail = 2)
{
    int64_t release = at + pix_reset_length;
    stimulus.truncate(release + tail);
    stimulus.pix_reset(at, pix_reset_length);
    log.end.back() = release + tail - 1;
    for (int64_t t = at; t < release + tail; ++t)
        if (!stimulus.lines[t].valid || stimulus.lines[t].is_short)
            throw ModelError("pixel reset pulse is not inside a long row");
    return release;
}

// Workload: full width, stagger 4, rows back to back

void build_workload(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;

    Config config = history_config(1280, 4, 10);
    for (int i = 0; i < knot_count; ++i)
        config.knot[i] = 6 + 3 * i + i * i / 4;
    config.threshold = {0x14, 0x28, 0x50};

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    FrameShape shape;
    shape.width = 1280;
    shape.rows = 10;
    shape.stagger = 4;
    shape.row_gap = 0;
    for (int f = 0; f < 4; ++f)
        emit(stimulus, frames, scene, f, shape);
    stimulus.idle(50);

    test.workload = true;
    test.window_start = frames.start[1];
    test.window_end = frames.end[3] + 1;

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config);
    apb.read(frames.start[1] + 3000, address::status);
    apb.read(0, address::ratio);
    apb.read(0, address::knot0 + 4 * 5);
    apb.read(0, address::threshold);
    apb.read(frames.start[2] + 5000, address::status);
    apb.read(0, address::merge);
    apb.read(frames.start[3] + 7000, address::status);
    apb.read(0, address::control);
}

// Gaps inside long and short rows, and a short row that ends early

void build_gaps(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(256, 2, 6);

    FrameShape clean;
    clean.width = 256;
    clean.rows = 6;
    clean.stagger = 2;
    clean.row_gap = 8;

    FrameShape gapped = clean;
    gapped.shape_row = [](bool is_short, int index, RowShape& row) {
        if (!is_short) {
            if (index == 1)
                row.gaps = {{0, 1}};
            if (index == 3)
                row.gaps = {{60, 3}};
            if (index == 5)
                row.gaps = {{126, 1}};
            return;
        }
        switch (index) {
        case 0:
            row.gaps = {{0, 1}};
            break;
        case 1:
            row.gaps = {{40, 1}, {90, 4}};
            break;
        case 2:
            row.gaps = {{126, 2}};
            break;
        case 3:
            row.gaps = {{0, 2}, {63, 1}, {126, 1}};
            break;
        case 4:
            row.gaps = {{10, 5}};
            break;
        default:
            break;
        }
    };

    // Short row 3 ends early, right before short row 4
    FrameShape shortened = clean;
    shortened.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short && index == 3) {
            row.beats = 100;
            row.gap_after = 0;
        }
    };

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 5; ++f) {
        emit(stimulus, frames, scene, f, f == 1 || f == 3 ? gapped : f == 2 ? shortened : clean);
        stimulus.idle(30);
    }

    // Long rows of a few beats at stagger 0, each followed by its short row
    // after a few idle clocks. A row is listed as {index, beats, idle clocks}.
    Config tight = history_config(128, 0, 6);
    FrameShape narrow;
    narrow.width = 128;
    narrow.rows = 6;
    narrow.stagger = 0;
    narrow.row_gap = 6;
    auto short_long_rows = [&narrow](std::vector<std::array<int, 3>> rows) {
        FrameShape shape = narrow;
        shape.shape_row = [rows](bool is_short, int index, RowShape& row) {
            for (const auto& listed : rows) {
                if (!is_short && index == listed[0]) {
                    row.beats = listed[1];
                    row.gap_after = listed[2];
                }
            }
        };
        return shape;
    };

    // Take the new configuration in a frame of full rows
    emit(stimulus, frames, scene, 5, narrow);
    stimulus.idle(40);
    emit(stimulus, frames, scene, 6, short_long_rows({{1, 4, 4}, {2, 6, 1}, {3, 6, 2}, {4, 6, 4}, {5, 8, 0}}));
    stimulus.idle(40);

    // L0 goes into the slot that the previous frame's last short row read
    emit(stimulus, frames, scene, 7,
         short_long_rows({{0, 8, 0}, {1, 8, 1}, {2, 8, 2}, {3, 8, 4}, {4, 1, 6}, {5, 2, 5}}));
    stimulus.idle(40);

    // Start a frame with a short L0 right after a pixel reset
    emit(stimulus, frames, scene, 8, narrow);
    int64_t second_long = -1;
    for (int64_t t = frames.start[8]; t < stimulus.now(); ++t) {
        const StimulusLine& line = stimulus.lines[t];
        if (line.valid && !line.is_short && line.start && line.row == 1)
            second_long = t;
    }
    int64_t release = pulse_pix_reset(stimulus, frames, second_long + 10);
    emit(stimulus, frames, scene, 9, short_long_rows({{0, 8, 0}, {2, 7, 0}, {3, 4, 3}}));
    stimulus.idle(40);
    emit(stimulus, frames, scene, 10, narrow);
    stimulus.idle(40);
    emit(stimulus, frames, scene, 11, short_long_rows({{0, 7, 0}, {1, 2, 5}, {2, 8, 0}}));
    stimulus.idle(40);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config);
    apb.read(frames.start[2] + 200, address::status);
    apb.clear(0, status_bit::row_length);
    apb.read(frames.start[2] + 800, address::status);
    apb.read(frames.start[4] + 300, address::status);
    apb.clear(0, status_bit::row_length);
    apb.read(frames.start[4] + 900, address::status);
    apb.configure(0, tight);
    apb.update(0);
    apb.read(frames.start[7] + 500, address::status);
    apb.read(release + 100, address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(0);
}

// Listed misses: ring cases that the RTL gets wrong

// Find the cycles of the first short row of an index from a cycle on
std::pair<int64_t, int64_t> short_row_cycles(const Stimulus& stimulus, int64_t from, int index)
{
    for (const auto& row : stimulus.short_rows)
        if (row.first >= from && stimulus.lines[row.first].row == index)
            return row;
    throw ModelError("the short row of a listed miss is not in the stimulus");
}

// At stagger 1, S(1) of 8 beats, L(3) of 1 beat and S(2) follow each other at
// once. The read-ahead of S(2)'s slot starts only at S(1)'s start beat and
// yields the read port to S(1)'s own buffer, so S(2) begins with stale long pixels.
void build_read_ahead_late(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(128, 1, 6);

    FrameShape shape;
    shape.width = 128;
    shape.rows = 6;
    shape.stagger = 1;
    shape.row_gap = 6;

    FrameShape close = shape;
    close.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short && index == 1) {
            row.beats = 8;
            row.gap_after = 0;
        }
        if (!is_short && index == 3) {
            row.beats = 1;
            row.gap_after = 0;
        }
    };

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 3; ++f) {
        emit(stimulus, frames, scene, f, f < 2 ? shape : close);
        stimulus.idle(40);
    }
    test.missed_row = short_row_cycles(stimulus, frames.start[2], 2);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    setup(*test.apb, config);
}

// At stagger 1, L(0) of 9 beats leaves two zero words of its last group
// pending, and L(1) of 1 beat follows at once and ends inside its own group.
// L(1)'s part-filled word overwrites the pending count, so S(0) reads the
// previous frame's pixels where L(0) has zeros.
void build_zero_words_lost(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(128, 1, 6);

    FrameShape shape;
    shape.width = 128;
    shape.rows = 6;
    shape.stagger = 1;
    shape.row_gap = 6;

    FrameShape cut = shape;
    cut.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short)
            return;
        if (index == 0) {
            row.beats = 9;
            row.gap_after = 0;
        }
        if (index == 1)
            row.beats = 1;
    };

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 3; ++f) {
        emit(stimulus, frames, scene, f, f < 2 ? shape : cut);
        stimulus.idle(40);
    }
    test.missed_row = short_row_cycles(stimulus, frames.start[2], 0);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    setup(*test.apb, config);
}

// Every ring slot at stagger 0 and at stagger 4

void build_slots(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config near = history_config(384, 0, 6);
    Config far = near;
    far.stagger = 4;

    FrameShape shape;
    shape.width = 384;
    shape.rows = 6;
    shape.row_gap = 6;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 5; ++f) {
        shape.stagger = f < 3 ? 0 : 4;
        emit(stimulus, frames, scene, f, shape);
        stimulus.idle(30);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, near);
    apb.configure(frames.start[2] + 100, far);
    apb.update(0);
    apb.read(frames.start[4] + 500, address::status);
}

// Back-to-back frames at stagger 0, each with its own configuration

void build_config_frames(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;

    std::vector<Config> configs(6, history_config(256, 0, 4));
    for (int i = 0; i < knot_count; ++i) {
        configs[1].knot[i] = 10 + 12 * i;
        configs[3].knot[i] = 300 - 15 * i;
        configs[4].knot[i] = random.below(1024);
    }
    configs[1].threshold = {0x08, 0x18, 0x30};
    configs[2] = configs[1];
    configs[2].ratio = 0x0C8;
    configs[2].knee = 2800;
    configs[2].slope = 40;
    configs[2].motion_limit = 4;
    configs[3].threshold = {0x20, 0x30, 0x60};
    configs[3].ratio = 0x1A0;
    configs[3].knee = 3300;
    configs[3].slope = 200;
    configs[3].motion_limit = 12;
    configs[4].threshold = {random.below(256), random.below(256), random.below(256)};
    configs[4].ratio = random.between(1, 511);
    configs[4].knee = random.below(4096);
    configs[4].slope = random.below(256);
    configs[4].motion_limit = random.below(16);
    configs[5].slope = 255;
    configs[5].motion_limit = 0;

    FrameShape shape;
    shape.width = 256;
    shape.rows = 4;
    shape.stagger = 0;
    shape.row_gap = 4;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 6; ++f)
        emit(stimulus, frames, scene, f, shape);
    stimulus.idle(50);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, configs[0]);
    for (int f = 1; f < 6; ++f) {
        apb.configure(frames.start[f - 1] + 150, configs[f]);
        apb.update(0);
    }
    apb.read(frames.end[5] - 200, address::status);
}

// Pixel side reset in each phase of the update handshake, on the row marks, in scan mode
// and before a long row of three beats

void build_pix_reset(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(128, 1, 6);
    Config changed = config;
    changed.threshold = {0x0C, 0x1C, 0x38};
    changed.knee = 2900;

    FrameShape shape;
    shape.width = 128;
    shape.rows = 6;
    shape.stagger = 1;
    shape.row_gap = 6;

    // Rows of a frame sit 70 clocks apart, L1 at 70 and L3 at 350
    int number = 0;
    auto next_frame = [&]() {
        emit(stimulus, frames, scene, number++, shape);
        stimulus.idle(40);
    };
    std::vector<int64_t> release;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 3; ++f)
        next_frame();
    release.push_back(pulse_pix_reset(stimulus, frames, frames.start[2] + 380));

    for (int f = 3; f < 7; ++f)
        next_frame();
    release.push_back(pulse_pix_reset(stimulus, frames, frames.start[6] + 90));

    // Pulse about when the dropped request reaches the pixel side, whose acknowledge is still high
    for (int f = 7; f < 11; ++f)
        next_frame();
    int64_t drop_cycle = frames.start[10] + 80;
    release.push_back(pulse_pix_reset(stimulus, frames, frames.start[10] + 92));

    for (int f = 11; f < 14; ++f)
        next_frame();

    // Hold short row 1's words in the write-back FIFOs through the last pulse
    int64_t quiet_pulse = frames.start[13] + 380;
    int64_t held_from = frames.start[13] + 280;
    for (int e = 0; e < 2; ++e) {
        stimulus.set_ready(e, held_from, quiet_pulse + pix_reset_length - held_from, false);
        stimulus.set_allow(e, frames.start[13] + 300, 40, false);
    }
    release.push_back(pulse_pix_reset(stimulus, frames, quiet_pulse));

    for (int f = 14; f < 17; ++f)
        next_frame();

    // Pulse while the merged pair of a one-beat short row shows both row marks
    FrameShape lone = shape;
    lone.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short && index == 2)
            row.beats = 1;
    };
    emit(stimulus, frames, scene, number++, lone);
    int64_t lone_pair = -1;
    for (int64_t t = frames.start[17]; t < stimulus.now(); ++t) {
        const StimulusLine& line = stimulus.lines[t];
        if (line.valid && line.is_short && line.start && line.end)
            lone_pair = t;
    }
    // Start a frame at the first edge after the release, which the block must ignore
    release.push_back(pulse_pix_reset(stimulus, frames, lone_pair + 17, 0));

    for (int f = 18; f < 21; ++f)
        next_frame();

    // Pulse between two edges in scan mode while the words that short row 1 lacked are discarded
    FrameShape cut = shape;
    cut.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short && index == 1)
            row.beats = 8;
    };
    emit(stimulus, frames, scene, number++, cut);
    stimulus.idle(40);
    int64_t cut_end = -1;
    for (const auto& [first, last] : stimulus.short_rows)
        if (first > frames.start[21] && stimulus.lines[first].row == 1)
            cut_end = last;
    int64_t scan_pulse = cut_end + 30;
    stimulus.set_scan_mode(scan_pulse - 10, 20);
    stimulus.pix_reset_pulse(scan_pulse);

    for (int f = 22; f < 25; ++f)
        next_frame();

    // Pulse in L2, and start a frame at the first edge after the release with L0 of 3 beats,
    // S0 4 clocks later (B + g = 7) and L1. Pulse again in L1 and repeat the frame.
    // A read buffer select that a reset misses holds 1 at one of the two pulses, because S0
    // lies between them. Buffer B, which leaves reset with credit, is then the current buffer
    // and its reads come before the read-ahead of slot 0, so S0 gets a stale third long pair.
    FrameShape tight = shape;
    tight.order = {long_row(0), short_row(0), long_row(1)};
    tight.shape_row = [](bool is_short, int index, RowShape& row) {
        if (index != 0)
            return;
        row.beats = 3;
        if (!is_short)
            row.gap_after = 4;
    };
    next_frame();
    int64_t tight_pulse = frames.start[25] + 220;
    for (int k = 0; k < 2; ++k) {
        release.push_back(pulse_pix_reset(stimulus, frames, tight_pulse));
        emit(stimulus, frames, scene, number++, tight);
        tight_pulse = stimulus.short_rows.back().second + 20;
    }

    // Run a normal frame after the update
    stimulus.idle_until(release[6] + 400);
    next_frame();

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config);

    // Request high, acknowledge low
    apb.write(frames.start[2] + 150, address::update, 1);
    apb.read(release[0], address::status);
    apb.read(release[0] + 60, address::update);
    apb.update(0);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[0] + 300);

    // Both high
    apb.configure(frames.start[5] + 150, changed);
    apb.write(0, address::update, 1);
    apb.read(frames.start[6] + 60, address::update);
    apb.read(release[1], address::status);
    apb.update(0);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[1] + 300);

    // Request low, acknowledge high
    apb.write(frames.start[9] + 150, address::update, 1);
    apb.write(drop_cycle, address::update, 0);
    apb.read(release[2], address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[2] + 300);

    // Idle handshake
    apb.read(release[3], address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[3] + 300);
    apb.read(frames.start[16] + 600, address::status);

    // Idle handshake, pulse on the row marks
    apb.read(release[4], address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[4] + 300);
    apb.read(frames.start[20] + 600, address::status);

    // Idle handshake, pulse in scan mode
    apb.read(scan_pulse + 40, address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(scan_pulse + 300);
    apb.read(frames.start[24] + 600, address::status);

    // Idle handshake, pulses before a long row of three beats
    apb.read(release[6] + 40, address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release[6] + 300);
    apb.read(frames.start[28] + 600, address::status);
}

// APB reset around a frame start with an update request pending

void build_apb_reset(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(64, 1, 4);
    config.ratio = 0x0C0;
    Config last = config;
    last.ratio = 0x150;

    FrameShape shape;
    shape.width = 64;
    shape.rows = 4;
    shape.stagger = 1;
    shape.row_gap = 20;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 13; ++f) {
        emit(stimulus, frames, scene, f, shape);
        stimulus.idle(120);
    }
    std::vector<int64_t> release;
    for (int f = 2; f <= 10; ++f) {
        int64_t at = frames.start[f] + (f - 6);
        stimulus.apb_reset(at, apb_reset_length);
        release.push_back(at + apb_reset_length);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config);
    for (int f = 2; f <= 10; ++f) {
        apb.write(frames.start[f - 1] + 150, address::update, 1);
        apb.read(release[f - 2], address::ratio);
        apb.configure(0, config);
    }
    apb.configure(frames.start[10] + 150, last);
    apb.update(0);
    apb.read(frames.start[12] + 300, address::status);
}

// History underrun: DMA stalls during short rows and a short row of 1,270 pixels

void build_underrun(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(1280, 0, 5);

    FrameShape clean;
    clean.width = 1280;
    clean.rows = 5;
    clean.stagger = 0;
    clean.row_gap = 16;
    FrameShape shortened = clean;
    shortened.shape_row = [](bool is_short, int index, RowShape& row) {
        if (is_short && index == 4)
            row.beats = 635;
    };

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 3; ++f) {
        emit(stimulus, frames, scene, f, f == 1 ? shortened : clean);
        stimulus.idle(100);
    }

    // Stalls of frame 1, whose short rows are rows 5 to 9 of the stimulus
    const auto& rows = stimulus.short_rows;
    stimulus.set_allow(exposure_long, rows[5].first, 513, false);
    stimulus.set_allow(exposure_short, rows[6].first + 100, 640, false);
    stimulus.set_allow(exposure_short, rows[7].first, 513, false);
    stimulus.set_allow(exposure_long, rows[8].first - 50, 640, false);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config);
    apb.read(frames.start[2] + 200, address::status);
    apb.clear(0, status_bit::underrun_long | status_bit::underrun_short | status_bit::row_length);
    apb.read(frames.start[2] + 600, address::status);
    apb.read(frames.end[2] - 100, address::status);
}

// First frames after history is enabled, history turned off twice and on again,
// then motion states over many frames

void build_history_start(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;
    Config on = history_config(128, 1, 6);
    Config off = on;
    off.history_enable = 0;

    FrameShape shape;
    shape.width = 128;
    shape.rows = 6;
    shape.stagger = 1;
    shape.row_gap = 6;

    // Frames 1 to 2 and 6 to 7 run back to back across the write-only to on change
    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 9; ++f) {
        emit(stimulus, frames, scene, f, shape);
        if (f != 1 && f != 6)
            stimulus.idle(f == 3 ? 100 : 30);
    }

    // Leave frame 3's words with the DMA when history is turned off at frame 4, so
    // that they wait through both copies without history and are taken in frame 7
    for (int e = 0; e < 2; ++e)
        stimulus.set_allow(e, frames.start[3], frames.start[4] + 30 - frames.start[3], false);

    // Starve the first short row after the second flush
    const auto& rows = stimulus.short_rows;
    int64_t starved = rows[7 * shape.rows].first;
    for (int e = 0; e < 2; ++e)
        stimulus.set_allow(e, frames.start[7], starved + 20 - frames.start[7], false);

    // Flat knots and a ratio of 1.0 give all four lanes the same sigma
    Config motion = on;
    motion.ratio = 0x010;
    motion.knot.fill(16);
    motion.threshold = {0x10, 0x28, 0x50};

    // Change the noise strength every eight pixels, so that the weights and motion
    // states take most of their values and the history counts follow a frame later
    FrameShape noisy = shape;
    noisy.row_gap = 4;
    const std::array<int, 9> strength = {0, 0, 0, 1, 2, 4, 8, 16, 32};
    noisy.paint_row = [&random, &strength](bool, int, std::vector<int>& pixels) {
        int amplitude = 0;
        for (size_t x = 0; x < pixels.size(); ++x) {
            if (x % 8 == 0)
                amplitude = strength[random.below(int(strength.size()))];
            pixels[x] = 2000 + random.between(-amplitude, amplitude);
        }
    };
    for (int f = 9; f < 57; ++f) {
        emit(stimulus, frames, scene, f, noisy);
        stimulus.idle(30);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, off);
    apb.configure(frames.start[0] + 100, on);
    apb.update(0);
    apb.configure(frames.start[3] + 100, off);
    apb.update(0);
    apb.update(frames.start[4] + 100);
    apb.configure(frames.start[5] + 100, on);
    apb.update(0);
    apb.read(frames.end[7] - 100, address::status);
    apb.clear(0, status_bit::underrun_long | status_bit::underrun_short);
    apb.configure(frames.start[8] + 100, motion);
    apb.read(frames.end[8] - 100, address::status);
    apb.update(0);
    apb.read(frames.end[56] - 100, address::status);
}

// Random configuration, pixels, widths, staggers and DMA timing

void build_random(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;

    std::vector<Config> configs;
    std::vector<FrameShape> shapes;
    for (int f = 0; f < 7; ++f) {
        FrameShape shape;
        shape.width = 8 * random.between(8, 160);
        shape.stagger = random.below(5);
        shape.rows = std::clamp(1280 / (shape.width / 2), shape.stagger + 1, 24);
        shape.row_gap = random.between(0, 20);
        shape.shape_row = [&random](bool, int, RowShape& row) {
            row.scramble = true;
            if (random.chance(15))
                row.gaps = {{random.between(0, 30), random.between(1, 4)}};
        };
        shape.paint_row = [&random](bool, int, std::vector<int>& pixels) {
            if (random.chance(30))
                for (int& pixel : pixels)
                    pixel = random.below(4096);
        };
        shapes.push_back(shape);

        Config config = history_config(shape.width, shape.stagger, shape.rows);
        for (int i = 0; i < knot_count; ++i)
            config.knot[i] = random.below(1024);
        config.threshold = {random.below(256), random.below(256), random.below(256)};
        config.ratio = random.below(512);
        config.knee = random.below(4096);
        config.slope = random.below(256);
        config.motion_limit = random.below(16);
        configs.push_back(config);
    }

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 7; ++f) {
        emit(stimulus, frames, scene, f, shapes[f]);
        stimulus.idle(random.between(30, 120));
    }

    // DMA jitter with short stalls
    for (int64_t t = first_frame; t < stimulus.now(); ++t) {
        for (int e = 0; e < 2; ++e) {
            stimulus.set_allow(e, t, 1, random.chance(85));
            stimulus.set_ready(e, t, 1, random.chance(85));
        }
        if (random.chance(1)) {
            int e = random.below(2);
            int64_t length = std::min<int64_t>(random.between(10, 40), stimulus.now() - t);
            if (random.chance(50))
                stimulus.set_allow(e, t, length, false);
            else
                stimulus.set_ready(e, t, length, false);
        }
    }
    stimulus.scramble_idle(first_frame, stimulus.now() - 1);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, configs[0]);
    for (int f = 1; f < 7; ++f) {
        apb.configure(frames.start[f - 1] + 150, configs[f]);
        apb.update(0);
    }
}


// Ring order, row and APB errors at 128 pixels and stagger 2, one frame shape each

FrameShape error_frame(int number)
{
    FrameShape shape;
    shape.width = 128;
    shape.rows = 6;
    shape.stagger = 2;
    shape.row_gap = 10;

    switch (number) {
    case 1:
        // Long row 3 more than STAGGER ahead of short row 0
        shape.order = {long_row(0),  long_row(1),  long_row(2),  long_row(3),
                       short_row(0), short_row(1), long_row(4),  short_row(2),
                       long_row(5),  short_row(3), short_row(4), short_row(5)};
        break;
    case 2:
        // Short row 3 where 2 is expected, then again where 4 is expected
        shape.order = {long_row(0),  long_row(1),  long_row(2),  short_row(0),
                       long_row(3),  short_row(1), long_row(4),  short_row(3),
                       long_row(5),  short_row(3), short_row(4), short_row(5)};
        break;
    case 3:
        // Start beats inside open rows: long row 2 and short row 2 are cut
        shape.shape_row = [](bool is_short, int index, RowShape& row) {
            if (index != 2)
                return;
            row.beats = is_short ? 50 : 42;
            row.end = false;
            row.gap_after = 0;
        };
        break;
    case 4:
        // Beats outside any row
        shape.shape_row = [](bool is_short, int index, RowShape& row) {
            if (is_short && index == 1)
                row.stray = 2;
        };
        break;
    case 5:
        // Rows longer than ROW_WIDTH, and long rows that end inside a group
        // Long row 5 is the frame's last, so no later long start ends it before
        // short row 5 reads past its end.
        shape.shape_row = [](bool is_short, int index, RowShape& row) {
            if (is_short && index == 2)
                row.beats = 70;
            if (!is_short && index == 3)
                row.beats = 68;
            if (!is_short && index == 1)
                row.beats = 41;
            if (!is_short && index == 5)
                row.beats = 45;
        };
        break;
    default:
        break;
    }
    return shape;
}

// Read and clear the flags of the error frames, which start at frame first of the log
void check_errors(ApbPlanner& apb, const FrameLog& frames, int first)
{
    auto start = [&](int f) { return frames.start[first + f]; };
    auto end = [&](int f) { return frames.end[first + f]; };

    for (int f = 1; f <= 4; ++f) {
        apb.read(end(f) + 30, address::status);
        apb.clear(0, status_bit::ring_order | status_bit::row_length);
        apb.read(0, address::status);
    }

    // A clear refused while the previous one is busy leaves its flag set
    apb.read(end(5) + 30, address::status);
    apb.write(0, address::status_clear, status_bit::ring_order);
    apb.write_refused(0, address::status_clear, status_bit::row_length);
    apb.read(end(5) + 150, address::status);
    apb.clear(0, status_bit::row_length);
    apb.read(0, address::status);

    // Configuration writes refused during an update, and unlisted addresses
    apb.write(start(6) + 50, address::update, 1);
    apb.write_refused(0, address::ratio, 0x155);
    apb.read(0, address::ratio);
    apb.write_refused(0, address::knot0 + 4 * 3, 0x3FF);
    apb.read(0, address::update);
    for (uint32_t unlisted : {0x020u, 0x024u, 0x03Cu, 0x084u, 0x0FCu, 0x108u, 0x200u, 0xFFCu})
        apb.read_unlisted(0, unlisted);
    for (uint32_t unlisted : {0x024u, 0x108u, 0x800u})
        apb.write_refused(0, unlisted, 0xFFFFFFFF);
    apb.update(0);

    // Reserved and read-zero fields
    apb.write(0, address::control, 0x3);
    apb.read(0, address::control);
    apb.write(0, address::row_width, 0x087);
    apb.read(0, address::row_width);
    apb.write(0, address::frame_height, 0xFFFFFC07);
    apb.read(0, address::frame_height);
    apb.read(end(7) + 30, address::status);
}

// Missing rows at full width, with a short row lost in mid-frame, frames that end
// early, a repeated short row and short rows at or above FRAME_HEIGHT, then ring order,
// row and APB errors at 128 pixels

void build_missing_rows(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    constexpr int height = 6;
    constexpr int stagger = 2;
    Config on = history_config(1280, stagger, height);
    Config off = on;
    off.history_enable = 0;

    FrameShape full;
    full.width = 1280;
    full.rows = height;
    full.stagger = stagger;
    full.row_gap = 16;
    RowOrder order = standard_order(height, stagger);
    std::vector<FrameShape> shapes(11, full);

    // Lose S(2) with L(4), the long row sent beside it
    shapes[2].order = without(order, {long_row(4), short_row(2)});

    // End two short rows early
    shapes[3].order = without(order, {short_row(4), short_row(5)});

    // Repeat S(1), and send S(6) after the last row
    shapes[4].order = insert_after(order, short_row(1), short_row(1));
    shapes[4].order.push_back(short_row(6));

    // Send S(9) in mid-frame, and end one short row early
    shapes[5].order = insert_after(without(order, {short_row(5)}), short_row(2), short_row(9));

    // End one short row early in the write-only frame
    shapes[8].order = without(order, {short_row(5)});

    // Send only S(0) in the frames without history, which need no more
    RowOrder first_row(order.begin(), order.begin() + stagger + 2);
    shapes[7].order = first_row;
    shapes[10].order = first_row;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 11; ++f) {
        emit(stimulus, frames, scene, f, shapes[f]);
        stimulus.idle(300);
    }

    // Restart the DMA while history is off in frames 7 and 10
    stimulus.restart_dma(frames.start[7] + 1000);
    stimulus.restart_dma(frames.start[10] + 1000);

    // Ring order, row and APB errors follow at 128 pixels from frame 11
    constexpr int errors = 11;
    Config narrow = history_config(128, 2, 6);
    for (int f = 0; f < 8; ++f) {
        emit(stimulus, frames, scene, errors + f, error_frame(f));
        stimulus.idle(300);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    uint32_t order_flags = status_bit::ring_order | status_bit::underrun_long |
                           status_bit::underrun_short;
    setup(apb, on);
    for (int f = 2; f <= 6; ++f) {
        apb.read(frames.start[f] + 200, address::status);
        apb.clear(0, order_flags);
    }
    apb.configure(frames.start[6] + 400, off);
    apb.update(0);
    apb.configure(frames.start[7] + 2000, on);
    apb.update(0);
    for (int f = 8; f <= 9; ++f) {
        apb.read(frames.start[f] + 200, address::status);
        apb.clear(0, order_flags);
    }

    // Change the width only while history is off
    apb.configure(frames.start[9] + 400, off);
    apb.update(0);
    apb.read(frames.start[10] + 200, address::status);
    apb.clear(0, order_flags);
    apb.configure(frames.start[10] + 2000, narrow);
    apb.update(0);
    apb.read(frames.start[errors] + 200, address::status);
    apb.clear(0, order_flags);
    check_errors(apb, frames, errors);

    // Check every history word taken against its position
    test.check = [frames](const BlockModel& model) {
        check_alignment(model, frames, 1, {1, 3, 4, 5, 6, 9});
    };
}

// History turned off with full prefetch FIFOs, the DMA restarted, and history on again

void build_history_restart(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config on = history_config(1280, 1, 4);
    Config off = on;
    off.history_enable = 0;

    FrameShape shape;
    shape.width = 1280;
    shape.rows = 4;
    shape.stagger = 1;
    shape.row_gap = 16;

    // Send only S(0) in frame 3, which runs without history
    FrameShape first_row = shape;
    first_row.order = {long_row(0), long_row(1), short_row(0)};

    // Blanking after each frame lets the prefetch FIFOs fill for the next one
    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 7; ++f) {
        emit(stimulus, frames, scene, f, f == 3 ? first_row : shape);
        stimulus.idle(600);
    }
    stimulus.restart_dma(frames.start[3] + 1000);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, on);
    apb.configure(frames.start[2] + 300, off);
    apb.update(0);
    apb.configure(frames.start[3] + 1500, on);
    apb.update(0);
    apb.read(frames.start[4] + 200, address::status);
    apb.clear(0, status_bit::ring_order);
    apb.read(frames.end[6] - 100, address::status);

    // Frame 3's copy must empty 512 words from each prefetch FIFO
    test.check = [frames](const BlockModel& model) {
        const std::vector<Flush>& flushes = model.flushes();
        if (flushes.size() != 1 || flushes[0].edge != frames.start[3] + 24)
            throw ModelError("history restart: expected one flush, at frame 3's copy point");
        for (int e = 0; e < 2; ++e)
            if (flushes[0].words[e] != 512)
                throw ModelError("history restart: a prefetch FIFO is not full when flushed");
        std::printf("  flush at edge %lld empties 512 words from each prefetch FIFO\n",
                    (long long)flushes[0].edge);
        check_alignment(model, frames, 1, {1, 2, 5, 6});
    };
}

// Write-back stalls at full width: stalls of 513 and 640 clocks that overflow, ready
// low into a full short row, ready toggling every clock, and a stall ending in mid-row

void build_writeback_stall(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    FrameLog frames;
    Config config = history_config(1280, 0, 4);

    FrameShape shape;
    shape.width = 1280;
    shape.rows = 4;
    shape.stagger = 0;
    shape.row_gap = 16;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 5; ++f) {
        emit(stimulus, frames, scene, f, shape);
        stimulus.idle(100);
    }

    // Stalls of frame 1, whose short rows are rows 4 to 7 of the stimulus
    const auto& rows = stimulus.short_rows;
    stimulus.set_ready(exposure_long, rows[4].first + 12, 513, false);
    stimulus.set_ready(exposure_short, rows[5].first, 640, false);
    stimulus.set_ready(exposure_short, rows[6].first + 100, 513, false);
    stimulus.set_ready(exposure_long, rows[7].first + 50, 640, false);

    // Stalls of frame 3, whose short rows are rows 12 to 15
    stimulus.set_ready(exposure_long, rows[13].first, 530, false);
    for (int k = 0; k < 640; ++k)
        stimulus.set_ready(exposure_short, rows[13].first + 12 + k, 1, k % 2 == 0);
    stimulus.set_ready(exposure_short, rows[15].first - 100, 420, false);

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    uint32_t overflow_flags = status_bit::overflow_long | status_bit::overflow_short;
    setup(apb, config);
    apb.read(frames.start[2] + 300, address::status);
    apb.clear(0, overflow_flags);
    apb.read(frames.start[2] + 700, address::status);
    apb.read(frames.start[4] + 300, address::status);
    apb.clear(0, overflow_flags);
    apb.read(frames.end[4] - 100, address::status);
}

}  // namespace

const std::vector<Scenario>& scenarios()
{
    static const std::vector<Scenario> list = {
        {"workload", 0x57A11, build_workload},
        {"gaps", 0x6A95, build_gaps},
        {"slots", 0x5107, build_slots},
        {"config_frames", 0xC0F6, build_config_frames},
        {"pix_reset", 0x9127, build_pix_reset},
        {"apb_reset", 0xA9B1, build_apb_reset},
        {"underrun", 0x0D21, build_underrun},
        {"writeback_stall", 0x0F10, build_writeback_stall},
        {"history_start", 0x4157, build_history_start},
        {"random", 0x2A7D, build_random},
        {"missing_rows", 0x3155, build_missing_rows},
        {"history_restart", 0x4E57, build_history_restart},
    };
    return list;
}

// Cases that the RTL fails, kept apart from the cases that the bench runs
const std::vector<Scenario>& misses()
{
    static const std::vector<Scenario> list = {
        {"read_ahead_late", 0x4EAD, build_read_ahead_late},
        {"zero_words_lost", 0x2E05, build_zero_words_lost},
    };
    return list;
}

}  // namespace kangaroo
