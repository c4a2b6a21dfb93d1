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
// and position in the frame before. A filler may stand only where no word of that frame
// entered the write-back stream, and the frames listed in full leave no pair of a normal
// short row without one.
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

    // Collect the positions whose write-back word entered the stream
    std::array<std::vector<std::set<std::pair<int, int>>>, 2> written;
    for (int e = 0; e < 2; ++e)
        written[e].resize(frames.start.size());
    for (const PairView& pair : pairs) {
        int frame = frame_of(pair.edge);
        for (int e = 0; e < 2; ++e)
            if (frame >= 0 && pair.wrote[e])
                written[e][frame].insert({pair.row, pair.position});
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
                    if (written[e][f - 1].count({pair.row, pair.position}))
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

// Short rows against the ring read-ahead and its zero words

// At stagger 1, S(1) of 8 beats, L(3) of 1 beat and S(2) follow each other at
// once, so S(2) starts nine clocks after S(1), and its long pixels are those
// that L(2) wrote long before (design review, finding 16)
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

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    setup(*test.apb, config);
}

// At stagger 1, L(0) of 9 beats ends one pair into a group, and L(1) of 1 beat
// follows at once and ends inside its own group, so both rows leave zero words
// to write. The full S(0) reads long pixels of 0 at pairs 9 to 11, where the slot
// held the previous frame's (design review, finding 17).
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

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    setup(*test.apb, config);
}

// Read-ahead sweep at 128 pixels and stagger 4, 2 and 1, as the sweep of finding
// 16 of the design review. A short row S(n) of 1 to 10 beats is followed by S(n+1)
// after 0 to 6 idle clocks, in one frame of each stagger with the long row between
// them of one beat, and in the other with that long row missing, so that S(n+1)
// starts 1 to 17 clocks after S(n). S(n+1) is a full row whose own long row is
// full, and S(n+2) of four beats stands between it and the next S(n). Every frame
// but the first starts with long rows that end inside a group, back to back, which
// short rows of 12 beats read past their ends.

constexpr int sweep_width = 128;
constexpr int sweep_row_gap = 2;
constexpr int sweep_lengths = 10;
constexpr int sweep_gaps = 7;
constexpr int sweep_steps = sweep_lengths * sweep_gaps;

// S(n) of the first step is S(stagger + 1), and the long row after the last S(n)
// must lie inside the frame at stagger 4
constexpr int sweep_height = 2 * 4 + 3 * sweep_steps;

struct SweepFrame {
    int stagger = 1;
    bool missing = false;
    // Beats of L(0) to L(stagger); full rows when empty
    std::vector<int> first_long;
};

FrameShape sweep_frame(const SweepFrame& frame)
{
    const int stagger = frame.stagger;
    constexpr int full = -1;
    constexpr int row_gap = -1;

    // S(n+2) and the short rows after the last one have 4 beats, and the long
    // rows that no full short row reads have 12, the three groups that S(n) reads
    std::vector<int> short_beats(sweep_height, 4);
    std::vector<int> long_beats(sweep_height, 12);
    std::vector<int> short_gap(sweep_height, row_gap);
    std::vector<int> long_gap(sweep_height, row_gap);

    // S(0) to S(stagger) read the first long rows up to 12 pairs
    for (int m = 0; m <= stagger; ++m) {
        short_beats[m] = 12;
        long_beats[m] = frame.first_long.empty() ? full : frame.first_long.at(m);
        if (!frame.first_long.empty() && m < stagger)
            long_gap[m] = 0;
    }

    RowOrder order = standard_order(sweep_height, stagger);
    std::set<int> between_rows;
    std::set<int> full_rows;
    for (int step = 0; step < sweep_steps; ++step) {
        int n = stagger + 1 + 3 * step;
        int between = n + stagger + 1;
        int gap = step % sweep_gaps;
        if (between >= sweep_height)
            throw ModelError("read-ahead sweep: the frame ends before a row between");
        short_beats[n] = 1 + step / sweep_gaps;
        short_beats[n + 1] = full;
        long_beats[n + 1] = full;
        full_rows.insert(n + 1);
        between_rows.insert(between);
        if (frame.missing) {
            short_gap[n] = gap;
            order = without(order, {long_row(between)});
        } else {
            short_gap[n] = 0;
            long_beats[between] = 1;
            long_gap[between] = gap;
        }
    }

    // Three short rows a step keep each row between off the long row of a full S(n+1)
    for (int row : between_rows)
        if (full_rows.count(row))
            throw ModelError("read-ahead sweep: a row between is the long row of a full short row");

    FrameShape shape;
    shape.width = sweep_width;
    shape.rows = sweep_height;
    shape.stagger = stagger;
    shape.row_gap = sweep_row_gap;
    shape.order = order;
    shape.shape_row = [short_beats, long_beats, short_gap, long_gap](bool is_short, int index,
                                                                     RowShape& row) {
        row.beats = is_short ? short_beats[index] : long_beats[index];
        row.gap_after = is_short ? short_gap[index] : long_gap[index];
    };
    return shape;
}

// The sweep's later frames list their rows one by one, since they send rows twice.
// They move to stagger 0, where each L(n+1) follows S(n) and so rewrites the slot
// that S(n+1)'s buffer reads ahead, and then to FRAME_HEIGHT 7 and 6, where the
// slot of the next short row moves back to 0 at a frame start. Their long pixels
// are random and never above the knee, so that the merge passes each of them to
// the output as it is, and a row sent twice differs in every pixel.

struct ListedRow {
    bool is_short = false;
    int index = 0;
    int beats = -1;
    int gap_after = sweep_row_gap;
    bool end = true;
};

struct ListedFrame {
    int stagger = 0;
    int height = 0;
    std::vector<ListedRow> rows;
    int blank = 40;
    int width = sweep_width;
    std::function<void(bool is_short, int index, std::vector<int>& pixels)> paint_row = nullptr;

    void add(bool is_short, int index, int beats = -1, int gap_after = sweep_row_gap,
             bool end = true)
    {
        rows.push_back({is_short, index, beats, gap_after, end});
    }
};

// Long rows of 5, 6, 7 and 9 beats and the clocks to their short rows, which give
// B + g of 7 and 8, or 9 and 10 at 9 beats. Rows five indices apart take entries
// of other lengths, so that each long row ends at another pair than the slot's row
// before it.
constexpr std::array<std::array<int, 2>, 8> tight_long_rows = {
    {{5, 2}, {5, 3}, {6, 1}, {6, 2}, {7, 0}, {7, 1}, {9, 0}, {9, 1}}};

// Stagger 1, FRAME_HEIGHT 12. S(2) and S(4) read the next slot ahead, and then
// L(3) comes again after L(4), and L(10) goes into S(5)'s slot after L(6). L(9) is
// lost, and S(7), S(7) again and S(8), full rows back to back, all read slot 3.
ListedFrame resent_rows_frame()
{
    ListedFrame frame{1, 12, {}};
    frame.add(false, 0);
    frame.add(false, 1);
    frame.add(true, 0);
    frame.add(false, 2);
    frame.add(true, 1);
    frame.add(false, 3);
    frame.add(true, 2, 12);
    frame.add(false, 4);
    frame.add(false, 3);
    frame.add(true, 3);
    frame.add(false, 5);
    frame.add(true, 4, 12);
    frame.add(false, 6);
    frame.add(false, 10);
    frame.add(true, 5);
    frame.add(false, 7);
    frame.add(true, 6);
    frame.add(false, 8);
    frame.add(true, 7, -1, 0);
    frame.add(true, 7, -1, 0);
    frame.add(true, 8);
    frame.add(false, 10);
    frame.add(true, 9);
    frame.add(false, 11);
    frame.add(true, 10);
    frame.add(true, 11);
    return frame;
}

// Stagger 0, FRAME_HEIGHT 32: L(1) to L(24) take the tight lengths three times over,
// and S(n) of 12 to 16 beats or full rows read their words 3 to 8. L(25) is sent
// again with 9 beats and L(31) goes into S(26)'s slot, each 12 clocks after the
// long row before it.
ListedFrame stagger_zero_frame()
{
    ListedFrame frame{0, 32, {}};
    frame.add(false, 0);
    frame.add(true, 0);
    for (int k = 1; k <= 24; ++k) {
        const auto& [beats, gap] = tight_long_rows[(k - 1) % 8];
        frame.add(false, k, beats, gap);
        frame.add(true, k, k % 2 ? -1 : 12 + k / 2 % 5, k / 2 % 4);
    }
    frame.add(false, 25, -1, 12);
    frame.add(false, 25, 9, 0);
    frame.add(true, 25);
    frame.add(false, 26, -1, 12);
    frame.add(false, 31);
    frame.add(true, 26);
    for (int k = 27; k < 32; ++k) {
        frame.add(false, k);
        frame.add(true, k);
    }
    return frame;
}

// Stagger 0 frames of 7 and 6 rows, most of them starting with a long row of 5 to
// 9 beats that S(0) reads past its end
std::vector<ListedFrame> frame_height_frames()
{
    std::vector<ListedFrame> list;

    // Seven rows in full, after which the next short row's slot is 2
    ListedFrame full{0, 7, {}};
    full.add(false, 0, 5, 2);
    full.add(true, 0, 12);
    for (int k = 1; k < 7; ++k) {
        const auto& [beats, gap] = tight_long_rows[(k + 2) % 8];
        full.add(false, k, beats, gap);
        full.add(true, k);
    }
    list.push_back(full);

    // Start again after L(6) without S(6). S(0) is sent twice and S(1) follows
    // without L(1), so that three full short rows run back to back.
    ListedFrame cut{0, 7, {}};
    cut.add(false, 0, 6, 1);
    cut.add(true, 0, -1, 0);
    cut.add(true, 0, -1, 0);
    cut.add(true, 1);
    for (int k = 2; k < 6; ++k) {
        cut.add(false, k);
        cut.add(true, k);
    }
    cut.add(false, 6);
    cut.blank = 2;
    list.push_back(cut);

    // Six rows in full, after which the next short row's slot is 1
    ListedFrame six{0, 6, {}};
    six.add(false, 0, 7, 0);
    six.add(true, 0, 12);
    for (int k = 1; k < 6; ++k) {
        six.add(false, k);
        six.add(true, k);
    }
    list.push_back(six);

    // Lose S(3) to S(5) but send their long rows
    ListedFrame short_rows_lost{0, 6, {}};
    short_rows_lost.add(false, 0, 9, 0);
    short_rows_lost.add(true, 0, 12);
    for (int k = 1; k < 3; ++k) {
        short_rows_lost.add(false, k);
        short_rows_lost.add(true, k);
    }
    for (int k = 3; k < 6; ++k)
        short_rows_lost.add(false, k);
    list.push_back(short_rows_lost);

    // Lose every row from L(2) on
    ListedFrame rows_lost{0, 6, {}};
    rows_lost.add(false, 0, 5, 3);
    rows_lost.add(true, 0, 16);
    rows_lost.add(false, 1);
    rows_lost.add(true, 1);
    list.push_back(rows_lost);

    // End on a frame of full rows
    ListedFrame last{0, 6, {}};
    for (int k = 0; k < 6; ++k) {
        last.add(false, k);
        last.add(true, k);
    }
    list.push_back(last);
    return list;
}

// The last frames start short rows one right after another and end each run with a full
// short row, whose words 3 to 5 are read in the clocks around its start beat. Each frame
// opens with a full L(0), so that L(1) comes after the copy point that raises the stagger.

// Stagger 1, 2 or 4. A chain of 2 to 4 short rows of 1 or 2 beats, 0 or 1 idle clocks
// apart, runs straight into a full short row, and the long rows between them in normal
// order are lost. Where a chain is longer than the stagger, the long rows of its later
// rows and of its full row go ahead of it, so that every row of the chain reads its own
// long row. STAGGER short rows of 4 beats come next, some of which read a slot whose long
// row was lost.
ListedFrame chain_frame(int stagger)
{
    ListedFrame frame{stagger, 0, {}};
    int next_short = 0;
    int next_long = 0;
    auto long_rows_to = [&frame, &next_long](int last) {
        for (; next_long <= last; ++next_long)
            frame.add(false, next_long);
    };

    long_rows_to(stagger);
    for (int idle = 0; idle < 2; ++idle) {
        for (int beats = 1; beats <= 2; ++beats) {
            for (int rows = 2; rows <= 4; ++rows) {
                // Send ahead the long rows beyond the stagger
                long_rows_to(next_short + rows);

                // Run the chain and its full row
                for (int k = 0; k < rows; ++k)
                    frame.add(true, next_short++, beats, idle);
                frame.add(true, next_short++);

                // Lose the long rows that the chain stood in for
                next_long = next_short + stagger;
                long_rows_to(next_short + stagger);

                // Fill the stagger with short rows of 4 beats
                for (int k = 0; k < stagger; ++k) {
                    frame.add(true, next_short++, 4);
                    long_rows_to(next_short + stagger);
                }
            }
        }
    }

    // Close with the short rows of the long rows sent
    while (next_short < next_long)
        frame.add(true, next_short++);
    frame.height = next_short;
    return frame;
}

// Stagger 4 in normal order with every row back to back. The listed short rows and their
// long rows are full and all other rows have one beat, so that a full short row follows
// up to four one-beat short rows and four one-beat long rows in turn. A one-beat long
// row is read at least 8 clocks after its beat, B + g >= 9.
ListedFrame alternating_frame()
{
    const std::set<int> full = {0, 1, 2, 3, 4, 9, 14, 19, 20, 26, 28, 34, 37, 43};
    ListedFrame frame{4, 48, {}};
    for (const auto& [is_short, index] : standard_order(frame.height, frame.stagger))
        frame.add(is_short, index, full.count(index) ? -1 : 1, 0);
    return frame;
}

// The closing frames send long rows of one slot back to back ahead of their short row,
// so that the zero words of one row are still pending while the next row writes the
// slot. A run lists its long rows as index and beats, and the idle clocks between the
// last of them and the full short row that reads the slot.

struct SlotRun {
    int row = 0;
    std::vector<std::pair<int, int>> long_rows;
    int short_gap = 0;
};

// Stagger 0 in normal order, with each run in place of its row's long row
// The other rows have 12 long and 4 short beats, but for a full L(0) that puts L(1)
// after the copy point.
ListedFrame slot_run_frame(int height, const std::vector<SlotRun>& runs)
{
    ListedFrame frame{0, height, {}};
    for (int k = 0; k < height; ++k) {
        auto run = std::find_if(runs.begin(), runs.end(),
                                [k](const SlotRun& listed) { return listed.row == k; });
        if (run == runs.end()) {
            frame.add(false, k, k == 0 ? -1 : 12);
            frame.add(true, k, 4);
            continue;
        }
        for (size_t i = 0; i < run->long_rows.size(); ++i) {
            const auto& [index, beats] = run->long_rows[i];
            bool last = i + 1 == run->long_rows.size();
            frame.add(false, index, beats, last ? run->short_gap : 0);
        }
        frame.add(true, k);
    }
    return frame;
}

// A row of 5 beats leaves zeros pending in words 4 and 5. The zero of word 4 goes out
// at the next row's pair 4, and that row packs word 5 at its pair 7, before its next
// clock without a packed word, so that the packed word must cancel the pending zero. A
// row of 6 beats leaves only word 5, whose zero goes out at the next row's pair 4.
// Runs k = 5, 10, 15, 20 and 25 use slot 0, the others slots 1 and 2, and where the
// second row has index k + 5, S(k) reads that row's pixels.
ListedFrame near_zero_frame()
{
    return slot_run_frame(26, {
        {5, {{5, 5}, {5, 8}}, 0},
        {6, {{6, 5}, {6, 9}}, 3},
        {10, {{10, 5}, {10, 12}}, 1},
        {11, {{11, 6}, {16, 8}}, 1},
        {15, {{15, 5}, {20, 9}}, 2},
        {17, {{17, 5}, {17, 12}}, 0},
        {20, {{20, 6}, {20, 9}}, 4},
        {22, {{22, 5}, {22, 8}}, 0},
        {25, {{25, 5}, {25, 7}}, 0},
    });
}

// A row of 9 or 13 beats leaves two zero words in the far record, and rows of 1 or 2
// beats after it keep the slot's port busy. A closing row of 7 or 8 beats writes the
// first far zero at its pair 4 and the second only after its last word, so that the
// buffer of S(k), which starts 0 or 1 clocks later, must read words 3 to 5 while the
// second is pending. Where the closing row has 1 or 2 beats, S(k) starts at the
// read-ahead limit. Runs come in pairs of consecutive rows, so that each buffer reads
// ahead in one of them.
ListedFrame far_zero_frame()
{
    std::vector<SlotRun> runs;
    auto pair_of_runs = [&runs](int row, std::vector<int> beats, int gap) {
        for (int k = row; k < row + 2; ++k) {
            SlotRun run{k, {}, gap};
            for (int length : beats)
                run.long_rows.emplace_back(k, length);
            runs.push_back(run);
        }
    };
    pair_of_runs(2, {9, 7}, 0);
    pair_of_runs(5, {9, 1, 1, 8}, 0);
    pair_of_runs(8, {9, 2, 2, 7}, 1);
    pair_of_runs(11, {13, 1, 7}, 0);
    pair_of_runs(14, {9, 2, 8}, 1);
    pair_of_runs(17, {9, 1, 2}, 5);
    pair_of_runs(20, {9, 1, 1, 1}, 6);
    return slot_run_frame(24, runs);
}

// Refuse a frame in which a full short row would not read its own full long row
void check_own_long_rows(const ListedFrame& frame)
{
    std::array<const ListedRow*, 5> written{};
    for (const ListedRow& row : frame.rows) {
        const ListedRow*& slot = written[row.index % written.size()];
        if (!row.is_short) {
            slot = &row;
            continue;
        }
        if (row.beats < 0 && (!slot || slot->index != row.index || slot->beats >= 0))
            throw ModelError("read-ahead sweep: full short row " + std::to_string(row.index) +
                             " does not read its own full long row");
    }
}

int64_t emit_listed(Stimulus& stimulus, FrameLog& log, const Scene& scene, Random& random,
                    int number, const ListedFrame& frame)
{
    const int knee = Config().knee;
    int64_t start = stimulus.now();
    for (size_t i = 0; i < frame.rows.size(); ++i) {
        const ListedRow& listed = frame.rows[i];
        std::vector<int> pixels = scene.row(number, listed.index, listed.is_short, frame.width);
        if (!listed.is_short)
            for (int& pixel : pixels)
                pixel = random.below(knee + 1);
        if (frame.paint_row)
            frame.paint_row(listed.is_short, listed.index, pixels);
        RowShape shape;
        shape.beats = listed.beats;
        shape.end = listed.end;
        stimulus.row(listed.is_short, listed.index, pixels, shape);
        if (i + 1 < frame.rows.size())
            stimulus.idle(listed.gap_after);
    }
    log.start.push_back(start);
    log.end.push_back(stimulus.now() - 1);
    return start;
}

void build_read_ahead_sweep(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;

    // The first frame fills every slot with full rows. Up to the chain frames the
    // stagger only falls, so that the long rows at a frame start, sent before the copy
    // point, never run ahead of the stagger still in force.
    const std::vector<SweepFrame> plan = {
        {4, false, {}},
        {4, true, {9, 1, 10, 2, 5}},
        {2, false, {1, 1, 6}},
        {2, true, {6, 5, 9}},
        {1, false, {9, 1}},
        {1, true, {10, 6}},
    };

    std::vector<ListedFrame> listed = {resent_rows_frame(), stagger_zero_frame()};
    for (const ListedFrame& frame : frame_height_frames())
        listed.push_back(frame);

    // Add the chain frames
    for (const ListedFrame& frame :
         {chain_frame(1), chain_frame(2), chain_frame(4), alternating_frame()}) {
        check_own_long_rows(frame);
        listed.push_back(frame);
    }

    // Add the runs of one slot
    listed.push_back(near_zero_frame());
    listed.push_back(far_zero_frame());

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    std::vector<std::pair<int, int>> staggers_and_heights;
    for (size_t f = 0; f < plan.size(); ++f) {
        emit(stimulus, frames, scene, int(f), sweep_frame(plan[f]));
        stimulus.idle(40);
        staggers_and_heights.emplace_back(plan[f].stagger, sweep_height);
    }
    for (const ListedFrame& frame : listed) {
        emit_listed(stimulus, frames, scene, random, int(staggers_and_heights.size()), frame);
        stimulus.idle(frame.blank);
        staggers_and_heights.emplace_back(frame.stagger, frame.height);
    }

    // History stays off, since the short rows would leave the history streams
    // mostly fillers, and so FRAME_HEIGHT may change with any update
    auto config = [&staggers_and_heights](size_t f) {
        const auto& [stagger, height] = staggers_and_heights[f];
        Config config = history_config(sweep_width, stagger, height);
        config.history_enable = 0;
        return config;
    };
    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, config(0));
    for (size_t f = 1; f < staggers_and_heights.size(); ++f) {
        if (staggers_and_heights[f] == staggers_and_heights[f - 1])
            continue;
        apb.configure(frames.start[f - 1] + 100, config(f));
        apb.update(0);
    }
    apb.read(frames.end.back() - 100, address::status);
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
// and before long rows of three and five beats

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

    // Pulse twice more in the same way, each time before L0 of 5 beats, which ends one
    // pair into group 1 and so leaves its pair 4 in word 3 and zeros in words 4 and 5,
    // and S0 of 12 beats 2 clocks later (B + g = 7), whose pairs 4 to 7 read them
    FrameShape five_beats = tight;
    five_beats.shape_row = [](bool is_short, int index, RowShape& row) {
        if (index != 0)
            return;
        row.beats = is_short ? 12 : 5;
        if (!is_short)
            row.gap_after = 2;
    };

    // Give the last L0 a ramp below the knee, unlike the L0 before it in every pixel, so
    // that a read buffer still holding words 3 to 5 of the earlier row gives other long pixels
    FrameShape ramp = five_beats;
    ramp.paint_row = [](bool is_short, int index, std::vector<int>& pixels) {
        if (!is_short && index == 0)
            for (size_t x = 0; x < pixels.size(); ++x)
                pixels[x] = 2000 + 7 * int(x);
    };

    next_frame();
    int64_t tight_pulse = frames.start[25] + 220;
    std::vector<int64_t> after_pulse_starts;
    for (const FrameShape* after_pulse : {&tight, &tight, &five_beats, &ramp}) {
        release.push_back(pulse_pix_reset(stimulus, frames, tight_pulse));
        after_pulse_starts.push_back(emit(stimulus, frames, scene, number++, *after_pulse));
        tight_pulse = stimulus.short_rows.back().second + 20;
    }

    // Check that both pixels of every beat differ between the two L0 rows
    for (int k = 0; k < 5; ++k) {
        uint32_t earlier = stimulus.lines[after_pulse_starts[2] + k].data;
        uint32_t later = stimulus.lines[after_pulse_starts[3] + k].data;
        if ((earlier & 0xFFF) == (later & 0xFFF) || (earlier >> 12) == (later >> 12))
            throw ModelError("pix_reset: the last L0 repeats a pixel of the L0 before it");
    }

    // Run a normal frame after the update
    stimulus.idle_until(release.back() + 400);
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

    // Idle handshake, pulses before long rows of three and five beats
    apb.read(release.back() + 40, address::status);
    apb.clear(0, status_bit::pixel_reset);
    apb.update(release.back() + 300);
    apb.read(frames.start[number - 1] + 600, address::status);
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

// Owed history words next to the pairs that follow them, at ROW_WIDTH 64,
// STAGGER 2 and FRAME_HEIGHT 6. S(2) has 27 beats and S(3) starts in the next
// clock, after S(2)'s end beat or with its start beat ending S(2), or a one-beat
// S(3) skips rows 2 and 3 and S(4) starts in the next clock.

constexpr int owed_width = 64;

enum class Owed { end_beat, start_beat, skipped_rows, none };

ListedFrame owed_frame(Owed owed)
{
    ListedFrame frame;
    frame.stagger = 2;
    frame.height = 6;
    frame.width = owed_width;
    frame.blank = 200;

    // Paint the same rows in every frame, with steps of a few codes between
    // positions, so that a word of another position passes the motion test and
    // changes the filtered pixel
    frame.paint_row = [](bool, int index, std::vector<int>& pixels) {
        for (size_t x = 0; x < pixels.size(); ++x)
            pixels[x] = 1600 + 6 * int((3 * size_t(index) + x / 2) % 5);
    };
    for (int index : {0, 1, 2})
        frame.add(false, index);
    frame.add(true, 0);
    frame.add(false, 3);
    frame.add(true, 1);
    frame.add(false, 4);
    switch (owed) {
    case Owed::end_beat:
    case Owed::start_beat:
        frame.add(true, 2, 27, 0, owed == Owed::end_beat);
        frame.add(true, 3);
        break;
    case Owed::skipped_rows:
        frame.add(true, 3, 1, 0);
        frame.add(true, 4);
        frame.add(false, 5);
        frame.add(true, 5);
        return frame;
    case Owed::none:
        frame.add(true, 2);
        frame.add(true, 3);
        break;
    }
    frame.add(false, 5);
    frame.add(true, 4);
    frame.add(true, 5);
    return frame;
}

// Send frames at ROW_WIDTH 64 and FRAME_HEIGHT 6 with history turned on at
// frame 0's copy point, and check the words that the full frames take
void send_owed_frames(TestCase& test, const std::vector<ListedFrame>& listed, int stagger,
                      const std::vector<int>& full)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (size_t f = 0; f < listed.size(); ++f) {
        emit_listed(stimulus, frames, scene, random, int(f), listed[f]);
        stimulus.idle(listed[f].blank);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, history_config(owed_width, stagger, listed.front().height));
    for (size_t f = 1; f < listed.size(); ++f) {
        apb.read(frames.start[f] + 100, address::status);
        apb.clear(0, status_bit::ring_order | status_bit::row_length);
    }

    test.check = [frames, full](const BlockModel& model) {
        check_alignment(model, frames, 1, full);
    };
}

// Frames 0 and 2 owe the words, in the write-only and the on state, and a full
// frame follows each of them, so that its pairs take the words and fillers at
// the owed positions. The short row after the owed words underruns.
void build_owed(TestCase& test, Owed owed)
{
    send_owed_frames(test,
                     {owed_frame(owed), owed_frame(Owed::none), owed_frame(owed),
                      owed_frame(Owed::none), owed_frame(Owed::none)},
                     2, {1, 3, 4});
}

// At STAGGER 0, a frame start ends a frame of six rows after S(0) and S(1), with
// a one-beat L(0) and S(0) from the next clock. The frame start of frame 1 ends
// the write-only frame 0 and that of frame 2 ends frame 1 in the on state. S(0)
// of frames 1 and 2 starts one clock after its long row's only beat, so its long
// pixels are unspecified (Gaps and row lengths), and the bench skips the merged
// data and long words that depend on them.
void build_owed_frame_start(TestCase& test)
{
    ListedFrame two_rows = owed_frame(Owed::none);
    two_rows.stagger = 0;
    two_rows.blank = 1;
    two_rows.rows.clear();
    two_rows.add(false, 0, -1, 0);
    two_rows.add(true, 0);
    two_rows.add(false, 1);
    two_rows.add(true, 1);
    ListedFrame cut_start = two_rows;
    cut_start.rows[0].beats = 1;
    ListedFrame full = two_rows;
    full.blank = 201;
    full.rows.clear();
    for (const auto& [is_short, index] : standard_order(6, 0))
        full.add(is_short, index);
    ListedFrame cut_full = full;
    cut_full.rows[0].beats = 1;
    cut_full.rows[0].gap_after = 0;

    // Frame 4 starts in the same way after a full frame, so that S(0)'s long
    // words enter the stream and frame 5 takes them as history
    test.unspecified_long = true;
    send_owed_frames(test, {two_rows, cut_start, cut_full, full, cut_full, full}, 0, {3, 5});
}

void build_owed_end_beat(TestCase& test)
{
    build_owed(test, Owed::end_beat);
}

void build_owed_start_beat(TestCase& test)
{
    build_owed(test, Owed::start_beat);
}

void build_owed_skipped_rows(TestCase& test)
{
    build_owed(test, Owed::skipped_rows);
}

// A start beat that serves no pair of its own ends a normal short row that lacks
// one pair, at ROW_WIDTH 64, STAGGER 1 and FRAME_HEIGHT 4, with no idle clock
// in the on frame and the prefetch FIFOs holding words. The head word is
// discarded in the clock after the start beat, which must settle the one word
// that the row owes. The start beat is that of L(3), of the next frame's L(0),
// or of S(1) sent again.

enum class OwedOne { row_start, frame_start, repeated_row };

ListedFrame owed_one_frame(bool cut, OwedOne start)
{
    ListedFrame frame = owed_frame(Owed::none);
    frame.stagger = 1;
    frame.height = 4;
    frame.rows.clear();
    frame.add(false, 0, -1, 0);
    frame.add(false, 1, -1, 0);
    frame.add(true, 0, -1, 0);
    frame.add(false, 2, -1, 0);
    if (cut && start == OwedOne::row_start) {
        frame.add(true, 1, 31, 0, false);
    } else if (cut && start == OwedOne::repeated_row) {
        frame.add(true, 1, 31, 0, false);
        frame.add(true, 1, -1, 0);
    } else {
        frame.add(true, 1, -1, 0);
    }
    frame.add(false, 3, -1, 0);
    frame.add(true, 2, -1, 0);
    if (cut && start == OwedOne::frame_start) {
        frame.add(true, 3, 31, 0, false);
        frame.blank = 0;
    } else {
        frame.add(true, 3, -1, 0);
    }
    return frame;
}

// Frame 0 is write-only, frame 1 holds the start beat, and frames 2 and 3 take
// the words and the filler that frame 1 wrote
void build_owed_one(TestCase& test, OwedOne start)
{
    ListedFrame full = owed_one_frame(false, start);
    send_owed_frames(test, {full, owed_one_frame(true, start), full, full}, 1, {1, 2, 3});
}

void build_owed_one_row_start(TestCase& test)
{
    build_owed_one(test, OwedOne::row_start);
}

void build_owed_one_frame_start(TestCase& test)
{
    build_owed_one(test, OwedOne::frame_start);
}

void build_owed_one_repeated_row(TestCase& test)
{
    build_owed_one(test, OwedOne::repeated_row);
}

// Frame starts 40 clocks apart at FRAME_HEIGHT 1023, each owing 1,023 rows, with
// the DMA taking and offering a word every clock. Frame 0 holds only L(0) and has
// the copy that turns history on, frames 1 to 5 only L(0) of 32 beats. Once the
// 163,680 fillers have left, frames 6 and 7 send S(0) and S(1) after waiting for
// the 32,736 words that their frame start owes to be discarded.

void build_skip_burst(TestCase& test)
{
    Stimulus& stimulus = test.stimulus;
    Scene scene(test.seed);
    Random random(test.seed);
    FrameLog frames;
    constexpr int height = 1023;
    constexpr int stagger = 4;
    constexpr int frame_words = height * owed_width / 2;

    ListedFrame burst;
    burst.stagger = stagger;
    burst.height = height;
    burst.width = owed_width;
    burst.add(false, 0);

    ListedFrame rows = burst;
    rows.rows.clear();
    for (int index = 0; index <= stagger; ++index)
        rows.add(false, index, -1, index == stagger ? frame_words + 500 : sweep_row_gap);
    rows.add(true, 0);
    rows.add(false, stagger + 1);
    rows.add(true, 1);

    stimulus.power_up();
    stimulus.idle_until(first_frame);
    for (int f = 0; f < 6; ++f) {
        emit_listed(stimulus, frames, scene, random, f, burst);
        stimulus.idle(8);
    }
    stimulus.idle(5 * frame_words + 2000);
    for (int f = 6; f < 8; ++f) {
        emit_listed(stimulus, frames, scene, random, f, rows);
        stimulus.idle(200);
    }

    test.apb = std::make_unique<ApbPlanner>(stimulus.lines);
    ApbPlanner& apb = *test.apb;
    setup(apb, history_config(owed_width, stagger, height));
    apb.read(frames.start[6] + 100, address::status);
    apb.clear(0, status_bit::ring_order);
    apb.read(frames.end[7] - 10, address::status);

    test.check = [frames](const BlockModel& model) {
        const ModelStatistics& statistics = model.statistics();
        for (int e = 0; e < 2; ++e)
            if (statistics.fillers[e] < 5 * frame_words)
                throw ModelError("skip burst: the frame starts owe fewer fillers than expected");
        check_alignment(model, frames, 6, {6, 7});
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
        {"read_ahead_late", 0x4EAD, build_read_ahead_late},
        {"zero_words_lost", 0x2E05, build_zero_words_lost},
        {"read_ahead_sweep", 0x5EE9, build_read_ahead_sweep},
        {"owed_end_beat", 0x0E3D, build_owed_end_beat},
        {"owed_start_beat", 0x0E3E, build_owed_start_beat},
        {"owed_skipped_rows", 0x0E3F, build_owed_skipped_rows},
        {"owed_frame_start", 0x0E40, build_owed_frame_start},
        {"skip_burst", 0x5B17, build_skip_burst},
        {"owed_one_row_start", 0x0E41, build_owed_one_row_start},
        {"owed_one_frame_start", 0x0E42, build_owed_one_frame_start},
        {"owed_one_repeated_row", 0x0E43, build_owed_one_repeated_row},
    };
    return list;
}

}  // namespace kangaroo
