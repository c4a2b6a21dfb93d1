// Cycle model of the block

#include "block_model.h"

#include "registers.h"

#include <algorithm>
#include <cstdlib>
#include <sstream>

namespace kangaroo {

namespace {

constexpr int fifo_words = 512;
constexpr int copy_delay = 24;
constexpr int writeback_delay = 12;
constexpr int merge_delay = 16;
constexpr int visible_delay = 4;
constexpr int ring_slots = 5;
constexpr int read_ahead_clocks = 7;

std::string describe(int64_t edge, const std::string& text)
{
    std::ostringstream message;
    message << "edge " << edge << ": " << text;
    return message.str();
}

uint32_t underrun_bit(int exposure)
{
    return exposure == exposure_long ? status_bit::underrun_long : status_bit::underrun_short;
}

uint32_t overflow_bit(int exposure)
{
    return exposure == exposure_long ? status_bit::overflow_long : status_bit::overflow_short;
}

}  // namespace

uint64_t StimulusLine::encode() const
{
    uint64_t value = data & 0xFFFFFF;
    value |= uint64_t(row & 0x3FF) << 24;
    value |= uint64_t(valid) << 34;
    value |= uint64_t(is_short) << 35;
    value |= uint64_t(start) << 36;
    value |= uint64_t(end) << 37;
    value |= uint64_t(allow[exposure_long]) << 38;
    value |= uint64_t(allow[exposure_short]) << 39;
    value |= uint64_t(ready[exposure_long]) << 40;
    value |= uint64_t(ready[exposure_short]) << 41;
    value |= uint64_t(pix_rst_n) << 42;
    value |= uint64_t(presetn) << 43;
    value |= uint64_t(scan_mode) << 44;
    value |= uint64_t(pix_pulse) << 45;
    value |= uint64_t(dma_restart) << 46;
    return value;
}

uint64_t MergedPair::encode_low() const
{
    return uint64_t(data) | uint64_t(row & 0x3FF) << 32 | uint64_t(first) << 42 |
           uint64_t(last) << 43 | uint64_t(unspecified) << 44;
}

BlockModel::BlockModel(int window) : window_(window)
{
    if (window != 3 && window != 5 && window != 7)
        throw ModelError("window must be 3, 5 or 7");
    configs_.push_back(Config());
}

void BlockModel::schedule_update(int64_t edge, const Config& config)
{
    updates_.emplace(edge, config);
}

void BlockModel::schedule_withdrawal(int64_t edge)
{
    withdraw_events_.insert(edge);
}

void BlockModel::schedule_clear(int64_t edge, uint32_t mask)
{
    clears_.emplace(edge, mask);
}

void BlockModel::run(const std::vector<StimulusLine>& lines, int drain_cycles)
{
    StimulusLine drain;
    int64_t total = int64_t(lines.size()) + drain_cycles;
    for (int64_t edge = 0; edge < total; ++edge)
        step(edge, edge < int64_t(lines.size()) ? lines[edge] : drain);
    if (row_)
        throw ModelError("a row is still open at the end of the stimulus");
    evaluate();
}

void BlockModel::step(int64_t edge, const StimulusLine& line)
{
    // A pulse between two edges resets the logic and the synchronizer flops at once
    if (line.pix_pulse) {
        if (!line.scan_mode || !line.pix_rst_n)
            throw ModelError(describe(edge, "pixel reset pulse outside scan mode"));
        reset_pixel_side(edge);
        dma_[exposure_long].clear();
        dma_[exposure_short].clear();
        pin_before_ = {false, false};
    }

    // Empty the testbench's DMA queues on a restart, in reset or not
    if (line.dma_restart) {
        dma_[exposure_long].clear();
        dma_[exposure_short].clear();
    }

    // Logic leaves reset at the second edge after the pin rises, or with the pin in scan mode
    bool synchronized = pin_before_[0] && pin_before_[1];
    bool active = line.pix_rst_n && (line.scan_mode || synchronized);
    if (active_before_ && line.pix_rst_n && !active)
        throw ModelError(describe(edge, "scan mode ends before the reset synchronizer has released"));
    active_before_ = active;
    pin_before_[1] = pin_before_[0];
    pin_before_[0] = line.pix_rst_n;

    if (!active && clears_.count(edge))
        throw ModelError(describe(edge, "status clear reaches a pixel side in reset"));

    if (!line.pix_rst_n) {
        reset_pixel_side(edge);
        dma_[exposure_long].clear();
        dma_[exposure_short].clear();
        return;
    }

    if (!active)
        return;

    previous_pair_ = current_pair_;
    current_pair_ = -1;
    apply_events(edge);

    // Write-only turns on at the edge after a frame start
    if (history_ == HistoryState::write_only && frame_start_edge_ == edge - 1)
        history_ = HistoryState::on;

    transfer(edge, line);
    sample(edge, line);
    prefetch(edge);
    writeback(edge);
    if (edge == copy_edge_)
        copy_point(edge);
    update_outputs(edge);
}

void BlockModel::reset_pixel_side(int64_t edge)
{
    if (edge - last_short_pair_edge_ <= merge_delay)
        throw ModelError(describe(edge, "pixel reset while a short pair is still in the pipeline"));
    if (row_ && row_->is_short)
        throw ModelError(describe(edge, "pixel reset inside a short row"));

    // Mark ring rows whose last writes may be lost
    std::vector<int> lost;
    if (row_)
        lost.push_back(row_->slot);
    for (const auto& [end_edge, slot] : long_row_ends_)
        if (edge - end_edge <= 16)
            lost.push_back(slot);
    for (int slot : lost) {
        ring_known_[slot].fill(false);
        ring_unknown_cause_[slot] = "a pixel side reset may have lost its last writes";
    }

    // Clear the pipeline and both kinds of FIFO
    current_pair_ = -1;
    previous_pair_ = -1;
    presented_.clear();
    prefetch_shortfall_.clear();
    writeback_shortfall_.clear();
    for (int e = 0; e < 2; ++e) {
        prefetch_[e].clear();
        writeback_[e].clear();
        skip_[e] = 0;
        filler_[e] = 0;
        hist_in_ready_[e] = false;
        hist_out_valid_[e] = false;
    }

    // Return frame, history and shadow state to reset
    history_ = HistoryState::off;
    shadow_ = 0;
    pending_.reset();
    copy_edge_ = -1;
    frame_start_edge_ = -1;
    in_frame_ = false;
    row_.reset();
    expected_short_ = 0;

    flags_ &= status_bit::pixel_reset;
    set_flag(edge, status_bit::pixel_reset);
}

void BlockModel::apply_events(int64_t edge)
{
    // Clear before set, so that a flag set on this edge stays set
    auto clears = clears_.equal_range(edge);
    for (auto it = clears.first; it != clears.second; ++it)
        clear_flags(edge, it->second);

    for (size_t i = withdraw_events_.count(edge); i > 0; --i) {
        Withdrawal record;
        record.edge = edge;
        record.pending = pending_.has_value();
        record.matches_shadow = !pending_ || *pending_ == shadow();
        withdrawals_.push_back(record);
        pending_.reset();
    }

    // A request seen while bit 6 is set is acknowledged without a copy
    auto updates = updates_.equal_range(edge);
    for (auto it = updates.first; it != updates.second; ++it)
        if (!(flags_ & status_bit::pixel_reset))
            pending_ = it->second;
}

void BlockModel::transfer(int64_t edge, const StimulusLine& line)
{
    for (int e = 0; e < 2; ++e) {
        writeback_before_[e] = writeback_[e].size();

        if (hist_in_ready_[e] && line.allow[e] && !dma_[e].empty()) {
            prefetch_[e].push_back({dma_[e].front(), edge});
            dma_[e].pop_front();
        }

        if (hist_out_valid_[e] && line.ready[e]) {
            HistoryWord word = writeback_[e].front().word;
            writeback_[e].pop_front();
            hist_out_words_[e].push_back(word);
            dma_[e].push_back(word);
        }
    }
}

// Rows and frames

void BlockModel::sample(int64_t edge, const StimulusLine& line)
{
    if (!line.valid) {
        if (row_) {
            row_->gap = true;
            set_flag(edge, status_bit::row_length);
        }
        return;
    }

    if (line.start) {
        if (row_) {
            end_row(edge, true);
            set_flag(edge, status_bit::row_length);
        }
        if (!line.is_short && line.row == 0)
            start_frame(edge);
        if (!in_frame_)
            return;
        open_row(edge, line);
    } else if (!row_) {
        if (in_frame_)
            set_flag(edge, status_bit::row_length);
        return;
    }

    beat(edge, line);
}

void BlockModel::start_frame(int64_t edge)
{
    // End the open frame, skipping the rows that it did not deliver
    int height = shadow().frame_height;
    if (in_frame_ && expected_short_ < height) {
        set_flag(edge, status_bit::ring_order);
        skip_rows(edge, height - expected_short_);
    }

    in_frame_ = true;
    expected_short_ = 0;
    frame_start_edge_ = edge;
    copy_edge_ = edge + copy_delay;
    frame_starts_.push_back(edge);
}

void BlockModel::open_row(int64_t edge, const StimulusLine& line)
{
    OpenRow row;
    row.is_short = line.is_short;
    row.index = line.row;

    // Check ring order
    if (row.is_short) {
        int height = shadow().frame_height;
        row.slot = expected_short_ % ring_slots;
        limit_read_ahead(edge, row.slot);
        if (row.index == expected_short_ && row.index < height) {
            // Normal row
            expected_short_ = row.index + 1;
        } else if (row.index > expected_short_ && row.index < height) {
            // Rows missing before this one
            set_flag(edge, status_bit::ring_order);
            row.moves_history = false;
            skip_rows(edge, row.index - expected_short_ + 1);
            expected_short_ = row.index + 1;
        } else {
            // Repeated row, or an index at or above FRAME_HEIGHT
            set_flag(edge, status_bit::ring_order);
            row.moves_history = false;
        }
        rows_.push_back({row.index, {}});
        row.record = int(rows_.size()) - 1;
    } else {
        if (row.index > expected_short_ + shadow().stagger)
            set_flag(edge, status_bit::ring_order);
        row.slot = row.index % ring_slots;
    }

    row_ = row;
}

void BlockModel::beat(int64_t edge, const StimulusLine& line)
{
    OpenRow& row = *row_;
    int position = row.beats++;
    bool after_gap = row.gap;
    row.gap = false;
    int pairs = shadow().row_width / 2;

    if (position < pairs) {
        if (row.is_short)
            short_beat(edge, position, line.data, after_gap);
        else
            long_beat(position, line.data);
    } else if (position == pairs) {
        set_flag(edge, status_bit::row_length);
    }

    if (line.end)
        end_row(edge, false);
}

void BlockModel::long_beat(int position, uint32_t data)
{
    OpenRow& row = *row_;
    int lane0 = 2 * (position % 4);
    row.group[lane0] = int(data & 0xFFF);
    row.group[lane0 + 1] = int(data >> 12 & 0xFFF);
    if (position % 4 == 3) {
        write_group(row.slot, position / 4, row.group);
        row.group.fill(0);
    }
}

void BlockModel::short_beat(int64_t edge, int position, uint32_t data, bool after_gap)
{
    OpenRow& row = *row_;
    int64_t id = int64_t(pairs_.size());
    RowRecord& record = rows_[row.record];

    // Start a segment at the row start and after each gap
    if (record.segments.empty() || after_gap) {
        record.segments.push_back({id, id});
        ++statistics_.segments;
    } else {
        record.segments.back().last = id;
    }

    PairRecord pair;
    pair.edge = edge;
    pair.row_record = row.record;
    pair.position = position;
    pair.segment = int(record.segments.size()) - 1;
    pair.last = position == shadow().row_width / 2 - 1;
    pair.moves_history = row.moves_history;
    pair.state = row.moves_history ? history_ : HistoryState::off;
    pair.config = shadow_;
    pair.current[exposure_short] = {int(data & 0xFFF), int(data >> 12 & 0xFFF)};
    try {
        pair.current[exposure_long] = read_ring(row.slot, position);
    } catch (const ModelError& error) {
        if (!allow_unspecified_long_)
            throw ModelError(describe(edge, error.what()));
        pair.long_unspecified = true;
    }
    pairs_.push_back(pair);

    row.last_pair = id;
    current_pair_ = id;
    last_short_pair_edge_ = edge;
    if (pair.state != HistoryState::off)
        presented_[edge + writeback_delay] = id;
}

void BlockModel::end_row(int64_t edge, bool cut)
{
    OpenRow row = *row_;
    row_.reset();
    int pairs = shadow().row_width / 2;
    int lacked = std::max(0, pairs - row.beats);
    if (lacked > 0)
        set_flag(edge, status_bit::row_length);

    // A row cut by a start beat ended on the clock before it
    int64_t last_edge = cut ? edge - 1 : edge;

    if (row.is_short) {
        if (row.last_pair >= 0 && !cut)
            pairs_[row.last_pair].last = true;
        if (lacked > 0 && row.moves_history && history_ == HistoryState::on)
            prefetch_shortfall_[last_edge + 1] += lacked;
        if (lacked > 0 && row.moves_history && history_ != HistoryState::off)
            writeback_shortfall_[last_edge + writeback_delay] += lacked;
    } else {
        if (lacked > 0 && row.beats % 4 != 0)
            write_group(row.slot, row.beats / 4, row.group);
        slot_writer_[row.slot] = {last_edge, row.beats};
        long_row_ends_.emplace_back(edge, row.slot);
        if (long_row_ends_.size() > 8)
            long_row_ends_.erase(long_row_ends_.begin());
    }
}

// Skip the history of missing rows from the edge after the beat
void BlockModel::skip_rows(int64_t edge, int rows)
{
    int words = rows * (shadow().row_width / 2);
    if (history_ == HistoryState::on)
        prefetch_shortfall_[edge + 1] += words;
    if (history_ != HistoryState::off)
        writeback_shortfall_[edge + writeback_delay] += words;
}

// Ring

// Give up the long pixels of a short row that starts too soon after its long row
// The whole slot is marked unknown, so a later short row that reads it before
// the next long row writes it is refused as well.
void BlockModel::limit_read_ahead(int64_t edge, int slot)
{
    const LongRowEnd& writer = slot_writer_[slot];
    int64_t between = edge - writer.last_beat - 1;
    if (writer.beats + between >= read_ahead_clocks)
        return;

    std::ostringstream cause;
    cause << "the short row starts " << between << " clocks after the last beat of its long row of "
          << writer.beats << " beats, so the read-ahead limit B + g >= " << read_ahead_clocks
          << " is not met";
    ring_known_[slot].fill(false);
    ring_unknown_cause_[slot] = cause.str();
}

void BlockModel::write_group(int slot, int group, const std::array<int, 8>& pixels)
{
    std::array<uint32_t, 3> words = pack_group(pixels);
    for (int k = 0; k < 3; ++k) {
        ring_[slot][3 * group + k] = words[k];
        ring_known_[slot][3 * group + k] = true;
    }
}

std::array<int, 2> BlockModel::read_ring(int slot, int position) const
{
    int group = position / 4;
    std::array<uint32_t, 3> words{};
    for (int k = 0; k < 3; ++k) {
        int address = 3 * group + k;
        if (!ring_known_[slot][address]) {
            std::ostringstream message;
            message << "short pair " << position << " reads ring slot " << slot << " word "
                    << address << ", which holds no known data";
            if (!ring_unknown_cause_[slot].empty())
                message << " (" << ring_unknown_cause_[slot] << ")";
            throw ModelError(message.str());
        }
        words[k] = ring_[slot][address];
    }
    std::array<int, 8> pixels = unpack_group(words);
    int lane0 = 2 * (position % 4);
    return {pixels[lane0], pixels[lane0 + 1]};
}

// Prefetch FIFO

void BlockModel::prefetch(int64_t edge)
{
    int64_t id = previous_pair_;
    bool served = id >= 0 && pairs_[id].state == HistoryState::on;

    for (int e = 0; e < 2; ++e) {
        std::deque<FifoEntry>& fifo = prefetch_[e];
        bool available = !fifo.empty() && fifo.front().edge <= edge - 1 - visible_delay;
        int skip = skip_[e];

        if (served) {
            PairRecord& pair = pairs_[id];
            if (skip == 0 && available) {
                pair.has_history[e] = true;
                pair.history[e] = fifo.front().word;
                fifo.pop_front();
            } else {
                ++skip_[e];
                ++statistics_.underruns[e];
                set_flag(edge, underrun_bit(e));
                if (skip > 0 && available) {
                    fifo.pop_front();
                    --skip_[e];
                    ++statistics_.discards[e];
                }
            }
        } else if (skip > 0 && available) {
            fifo.pop_front();
            --skip_[e];
            ++statistics_.discards[e];
        }
    }

    auto shortfall = prefetch_shortfall_.find(edge);
    if (shortfall != prefetch_shortfall_.end()) {
        skip_[exposure_long] += shortfall->second;
        skip_[exposure_short] += shortfall->second;
        prefetch_shortfall_.erase(shortfall);
    }
}

// Write-back FIFO

void BlockModel::writeback(int64_t edge)
{
    int64_t id = -1;
    auto presented = presented_.find(edge);
    if (presented != presented_.end()) {
        id = presented->second;
        presented_.erase(presented);
    }

    for (int e = 0; e < 2; ++e) {
        std::deque<FifoEntry>& fifo = writeback_[e];
        size_t held = writeback_before_[e];

        if (id >= 0) {
            const PairRecord& pair = pairs_[id];
            HistoryWord word;
            if (pair.state == HistoryState::write_only)
                word.value = history_word(pair.current[e][0], pair.current[e][1], 15, 15);
            else
                word = {id, e, 0};
            word.source = id;

            if (held >= fifo_words) {
                ++filler_[e];
                ++statistics_.drops[e];
                set_flag(edge, overflow_bit(e));
            } else if (filler_[e] > 0) {
                fifo.push_back({{-1, e, filler_word}, edge});
                ++statistics_.fillers[e];
            } else {
                fifo.push_back({word, edge});
                pairs_[id].wrote[e] = true;
            }
        } else if (filler_[e] > 0 && held < fifo_words) {
            fifo.push_back({{-1, e, filler_word}, edge});
            --filler_[e];
            ++statistics_.fillers[e];
        }
    }

    auto shortfall = writeback_shortfall_.find(edge);
    if (shortfall != writeback_shortfall_.end()) {
        filler_[exposure_long] += shortfall->second;
        filler_[exposure_short] += shortfall->second;
        writeback_shortfall_.erase(shortfall);
    }
}

// Configuration copy and history state

void BlockModel::copy_point(int64_t edge)
{
    copy_points_.push_back(edge);
    copy_edge_ = -1;
    if (!pending_)
        return;

    configs_.push_back(*pending_);
    shadow_ = int(configs_.size()) - 1;
    pending_.reset();
    copies_.push_back(edge);

    if (!shadow().history_enable)
        turn_history_off();
    else if (history_ == HistoryState::off)
        history_ = HistoryState::write_only;
}

void BlockModel::turn_history_off()
{
    flushes_.push_back({copy_points_.back(), {prefetch_[exposure_long].size(),
                                              prefetch_[exposure_short].size()}});
    history_ = HistoryState::off;
    for (int e = 0; e < 2; ++e) {
        prefetch_[e].clear();
        skip_[e] = 0;
        filler_[e] = 0;
    }
}

void BlockModel::update_outputs(int64_t edge)
{
    for (int e = 0; e < 2; ++e) {
        hist_in_ready_[e] = history_ == HistoryState::on && prefetch_[e].size() < fifo_words;
        hist_out_valid_[e] =
            !writeback_[e].empty() && writeback_[e].front().edge <= edge - visible_delay;
    }
}

// Pairs and the history words they took

std::vector<PairView> BlockModel::pair_views() const
{
    std::vector<PairView> views;
    for (const PairRecord& pair : pairs_) {
        PairView view;
        view.edge = pair.edge;
        view.row = rows_[pair.row_record].index;
        view.position = pair.position;
        view.moves_history = pair.moves_history;
        view.wrote = pair.wrote;
        for (int e = 0; e < 2; ++e) {
            TakenWord& taken = view.history[e];
            taken.taken = pair.has_history[e];
            if (!taken.taken)
                continue;
            int64_t source = pair.history[e].source;
            taken.filler = source < 0;
            if (taken.filler)
                continue;
            const PairRecord& writer = pairs_[source];
            taken.edge = writer.edge;
            taken.row = rows_[writer.row_record].index;
            taken.position = writer.position;
        }
        views.push_back(view);
    }
    return views;
}

// STATUS flags

void BlockModel::set_flag(int64_t edge, uint32_t bit)
{
    for (int b = 0; b < 7; ++b) {
        if (!(bit >> b & 1))
            continue;
        std::vector<int64_t>& sets = flag_sets_[b];
        if (sets.empty() || sets.back() != edge)
            sets.push_back(edge);
    }
    flags_ |= bit;
    record_flags(edge);
}

void BlockModel::clear_flags(int64_t edge, uint32_t mask)
{
    flags_ &= ~mask;
    record_flags(edge, true);
}

void BlockModel::record_flags(int64_t edge, bool by_clear)
{
    uint32_t before = flag_timeline_.empty() ? 0 : flag_timeline_.back().second;
    if (before == flags_)
        return;
    if (!by_clear)
        flag_changes_.push_back(edge);
    if (!flag_timeline_.empty() && flag_timeline_.back().first == edge)
        flag_timeline_.back().second = flags_;
    else
        flag_timeline_.emplace_back(edge, flags_);
}

uint32_t BlockModel::flags_after(int64_t edge) const
{
    uint32_t value = 0;
    for (const auto& [change, flags] : flag_timeline_) {
        if (change > edge)
            break;
        value = flags;
    }
    return value;
}

bool BlockModel::flags_change_between(int64_t first, int64_t last) const
{
    for (int64_t edge : flag_changes_)
        if (edge >= first && edge <= last)
            return true;
    return false;
}

bool BlockModel::flag_set_between(int64_t first, int64_t last, uint32_t mask) const
{
    for (int b = 0; b < 7; ++b) {
        if (!(mask >> b & 1))
            continue;
        for (int64_t edge : flag_sets_[b])
            if (edge >= first && edge <= last)
                return true;
    }
    return false;
}

// Arithmetic over the recorded pairs

uint32_t BlockModel::resolve(const HistoryWord& word) const
{
    if (word.pair < 0)
        return word.value;
    const PairRecord& pair = pairs_[word.pair];
    if (!pair.evaluated)
        throw ModelError("history word refers to a pair that is not yet computed");
    int e = word.exposure;
    return history_word(pair.filtered[e][0], pair.filtered[e][1], pair.motion[e][0],
                        pair.motion[e][1]);
}

int BlockModel::history_pixel(const PairRecord& pair, int exposure, int lane, int* count) const
{
    if (!pair.has_history[exposure]) {
        *count = 15;
        return pair.current[exposure][lane];
    }
    uint32_t word = resolve(pair.history[exposure]);
    *count = word_count(word, lane);
    return word_pixel(word, lane);
}

void BlockModel::evaluate_pair(int64_t id)
{
    PairRecord& pair = pairs_[id];
    const RowRecord& row = rows_[pair.row_record];
    const Segment& segment = row.segments[pair.segment];
    const Config& config = configs_[pair.config];
    int first_position = pairs_[segment.first].position;
    int first_pixel = 2 * first_position;
    int last_pixel = 2 * pairs_[segment.last].position + 1;

    for (int e = 0; e < 2; ++e) {
        // Differences around the pair, clamped to its segment
        std::vector<int> difference(last_pixel + 1, 0);
        int near_first = std::max(first_pixel, 2 * pair.position - window_ / 2);
        int near_last = std::min(last_pixel, 2 * pair.position + 1 + window_ / 2);
        for (int x = near_first; x <= near_last; ++x) {
            const PairRecord& neighbour = pairs_[segment.first + (x / 2 - first_position)];
            int count = 0;
            int history = history_pixel(neighbour, e, x % 2, &count);
            difference[x] = std::abs(neighbour.current[e][x % 2] - history);
        }

        for (int lane = 0; lane < 2; ++lane) {
            int x = 2 * pair.position + lane;
            int count = 0;
            int current = pair.current[e][lane];
            int history = history_pixel(pair, e, lane, &count);
            int sad = window_sad(difference, first_pixel, last_pixel, x, window_);

            int sigma = noise_sigma(config.knot, history);
            if (e == exposure_short)
                sigma = short_sigma(sigma, config.ratio);
            int weight = blend_weight(sad, sigma, config.threshold);

            int previous = 15;
            if (lane == 1)
                previous = pair.motion[e][0];
            else if (pair.position > 0)
                previous = pairs_[id - 1].motion[e][1];

            pair.motion[e][lane] = motion_step(previous, weight, count);
            pair.filtered[e][lane] = blend(current, history, pair.motion[e][lane]);
        }
    }
    pair.evaluated = true;
}

void BlockModel::evaluate()
{
    for (int64_t id = 0; id < int64_t(pairs_.size()); ++id) {
        const PairRecord& pair = pairs_[id];
        if (pair.position > 0 && pairs_[id - 1].row_record != pair.row_record)
            throw ModelError("pairs of a row are not consecutive");
        evaluate_pair(id);
    }
    mark_unspecified();

    for (const PairRecord& pair : pairs_) {
        const Config& config = configs_[pair.config];
        MergedPair out;
        for (int lane = 0; lane < 2; ++lane) {
            int value = merge_pixel(pair.filtered[exposure_long][lane],
                                    pair.filtered[exposure_short][lane],
                                    pair.motion[exposure_long][lane],
                                    pair.motion[exposure_short][lane], config);
            out.data |= uint32_t(value) << (16 * lane);
        }
        out.row = rows_[pair.row_record].index;
        out.first = pair.position == 0;
        out.last = pair.last;
        out.edge = pair.edge;
        out.unspecified = pair.long_unspecified;
        merged_.push_back(out);
    }

    for (int e = 0; e < 2; ++e) {
        for (const HistoryWord& word : hist_out_words_[e]) {
            hist_out_[e].push_back(resolve(word));
            hist_out_unspecified_[e].push_back(e == exposure_long && word.source >= 0 &&
                                               pairs_[word.source].long_unspecified);
        }
    }
}

// Mark the long results that depend on unspecified long pixels
// A pair reads its neighbours and the motion state of the pair before it, so
// every pair of a row is marked once any pair of it reads an unspecified pixel
// or takes a long history word that was computed from one.
void BlockModel::mark_unspecified()
{
    size_t first = 0;
    while (first < pairs_.size()) {
        size_t last = first;
        while (last + 1 < pairs_.size() && pairs_[last + 1].row_record == pairs_[first].row_record)
            ++last;
        bool unspecified = false;
        for (size_t id = first; id <= last; ++id) {
            const PairRecord& pair = pairs_[id];
            const HistoryWord& word = pair.history[exposure_long];
            if (pair.long_unspecified || (pair.has_history[exposure_long] && word.source >= 0 &&
                                          pairs_[word.source].long_unspecified))
                unspecified = true;
        }
        for (size_t id = first; id <= last; ++id)
            pairs_[id].long_unspecified = unspecified;
        first = last + 1;
    }
}

}  // namespace kangaroo
