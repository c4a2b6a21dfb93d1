// Cycle model of the block

#pragma once

#include "processing.h"

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

namespace kangaroo {

enum Exposure { exposure_long = 0, exposure_short = 1 };

enum class HistoryState { off, write_only, on };

struct StimulusLine {
    uint32_t data = 0;
    int row = 0;
    bool valid = false;
    bool is_short = false;
    bool start = false;
    bool end = false;
    std::array<bool, 2> allow = {true, true};
    std::array<bool, 2> ready = {true, true};
    bool pix_rst_n = true;
    bool presetn = true;
    bool scan_mode = false;
    bool pix_pulse = false;
    bool dma_restart = false;

    uint64_t encode() const;
};

struct MergedPair {
    uint32_t data = 0;
    int row = 0;
    bool first = false;
    bool last = false;
    bool unspecified = false;
    int64_t edge = 0;

    uint64_t encode_low() const;
};

struct Withdrawal {
    int64_t edge = 0;
    bool pending = false;
    bool matches_shadow = true;
};

// A history word as a pair took it, named by the pair that wrote it
struct TakenWord {
    bool taken = false;
    bool filler = false;
    int64_t edge = -1;
    int row = 0;
    int position = 0;
};

struct PairView {
    int64_t edge = 0;
    int row = 0;
    int position = 0;
    bool moves_history = false;
    std::array<bool, 2> wrote = {false, false};
    std::array<TakenWord, 2> history{};
};

struct Flush {
    int64_t edge = 0;
    std::array<size_t, 2> words = {0, 0};
};

struct ModelStatistics {
    std::array<int64_t, 2> underruns = {0, 0};
    std::array<int64_t, 2> discards = {0, 0};
    std::array<int64_t, 2> drops = {0, 0};
    std::array<int64_t, 2> fillers = {0, 0};
    int64_t segments = 0;
};

class ModelError : public std::runtime_error {
  public:
    using std::runtime_error::runtime_error;
};

class BlockModel {
  public:
    explicit BlockModel(int window);

    // Pixel side view of the configuration handshakes
    void schedule_update(int64_t edge, const Config& config);
    void schedule_withdrawal(int64_t edge);
    void schedule_clear(int64_t edge, uint32_t mask);

    void run(const std::vector<StimulusLine>& lines, int drain_cycles);

    const std::vector<MergedPair>& merged() const { return merged_; }
    const std::vector<uint32_t>& hist_out(int exposure) const { return hist_out_[exposure]; }
    const std::vector<bool>& hist_out_unspecified(int exposure) const
    {
        return hist_out_unspecified_[exposure];
    }

    // Let short rows read long pixels that the interface leaves unspecified,
    // and mark the outputs that depend on them
    void allow_unspecified_long() { allow_unspecified_long_ = true; }
    const std::vector<int64_t>& frame_starts() const { return frame_starts_; }
    const std::vector<int64_t>& copy_points() const { return copy_points_; }
    const std::vector<int64_t>& copies() const { return copies_; }
    const std::vector<Withdrawal>& withdrawals() const { return withdrawals_; }
    const std::vector<Flush>& flushes() const { return flushes_; }
    const ModelStatistics& statistics() const { return statistics_; }
    std::vector<PairView> pair_views() const;

    // STATUS flags as they stand after an edge; changes exclude those of STATUS_CLEAR
    uint32_t flags_after(int64_t edge) const;
    bool flags_change_between(int64_t first, int64_t last) const;
    bool flag_set_between(int64_t first, int64_t last, uint32_t mask) const;

  private:
    // A word refers to its pair until the pair is computed; source is -1 for a filler
    struct HistoryWord {
        int64_t pair = -1;
        int exposure = 0;
        uint32_t value = 0;
        int64_t source = -1;
    };

    struct FifoEntry {
        HistoryWord word;
        int64_t edge = 0;
    };

    struct PairRecord {
        int64_t edge = 0;
        int row_record = 0;
        int position = 0;
        int segment = 0;
        bool last = false;
        bool moves_history = true;
        HistoryState state = HistoryState::off;
        int config = 0;
        std::array<std::array<int, 2>, 2> current{};
        std::array<bool, 2> has_history = {false, false};
        std::array<bool, 2> wrote = {false, false};
        bool long_unspecified = false;
        std::array<HistoryWord, 2> history{};
        std::array<std::array<int, 2>, 2> filtered{};
        std::array<std::array<int, 2>, 2> motion{};
        bool evaluated = false;
    };

    struct Segment {
        int64_t first = 0;
        int64_t last = 0;
    };

    struct RowRecord {
        int index = 0;
        std::vector<Segment> segments;
    };

    struct LongRowEnd {
        int64_t last_beat = -1000;
        int beats = 0;
    };

    struct OpenRow {
        bool is_short = false;
        int index = 0;
        int beats = 0;
        int slot = 0;
        bool gap = false;
        bool moves_history = true;
        int record = -1;
        int64_t last_pair = -1;
        std::array<int, 8> group{};
    };

    const Config& shadow() const { return configs_[shadow_]; }

    void step(int64_t edge, const StimulusLine& line);
    void reset_pixel_side(int64_t edge);
    void apply_events(int64_t edge);
    void transfer(int64_t edge, const StimulusLine& line);
    void sample(int64_t edge, const StimulusLine& line);
    void start_frame(int64_t edge);
    void open_row(int64_t edge, const StimulusLine& line);
    void beat(int64_t edge, const StimulusLine& line);
    void long_beat(int position, uint32_t data);
    void short_beat(int64_t edge, int position, uint32_t data, bool after_gap);
    void end_row(int64_t edge, bool cut);
    void skip_rows(int64_t edge, int rows);
    void prefetch(int64_t edge);
    void writeback(int64_t edge);
    void copy_point(int64_t edge);
    void turn_history_off();
    void update_outputs(int64_t edge);

    void limit_read_ahead(int64_t edge, int slot);
    void write_group(int slot, int group, const std::array<int, 8>& pixels);
    std::array<int, 2> read_ring(int slot, int position) const;

    void set_flag(int64_t edge, uint32_t bit);
    void clear_flags(int64_t edge, uint32_t mask);
    void record_flags(int64_t edge, bool by_clear = false);

    uint32_t resolve(const HistoryWord& word) const;
    int history_pixel(const PairRecord& pair, int exposure, int lane, int* count) const;
    void evaluate_pair(int64_t id);
    void mark_unspecified();
    void evaluate();

    int window_;

    // configuration and handshake events
    std::vector<Config> configs_;
    int shadow_ = 0;
    std::optional<Config> pending_;
    std::multimap<int64_t, Config> updates_;
    std::multimap<int64_t, uint32_t> clears_;
    std::multiset<int64_t> withdraw_events_;

    // reset synchronizer
    std::array<bool, 2> pin_before_ = {false, false};
    bool active_before_ = false;

    // frame and row state
    bool in_frame_ = false;
    int expected_short_ = 0;
    int64_t frame_start_edge_ = -1;
    int64_t copy_edge_ = -1;
    std::optional<OpenRow> row_;
    int64_t current_pair_ = -1;
    int64_t previous_pair_ = -1;
    int64_t last_short_pair_edge_ = -1000;
    std::vector<std::pair<int64_t, int>> long_row_ends_;

    // ring of five slots, 512 words each
    std::array<std::array<uint32_t, 512>, 5> ring_{};
    std::array<std::array<bool, 512>, 5> ring_known_{};
    std::array<std::string, 5> ring_unknown_cause_;
    std::array<LongRowEnd, 5> slot_writer_{};

    // history streams
    HistoryState history_ = HistoryState::off;
    std::array<std::deque<FifoEntry>, 2> prefetch_;
    std::array<int, 2> skip_ = {0, 0};
    std::array<std::deque<FifoEntry>, 2> writeback_;
    std::array<size_t, 2> writeback_before_ = {0, 0};
    std::array<int, 2> filler_ = {0, 0};
    std::map<int64_t, int> prefetch_shortfall_;
    std::map<int64_t, int> writeback_shortfall_;
    std::map<int64_t, int64_t> presented_;
    std::array<bool, 2> hist_in_ready_ = {false, false};
    std::array<bool, 2> hist_out_valid_ = {false, false};

    // DMA queues of the testbench
    std::array<std::deque<HistoryWord>, 2> dma_;

    // STATUS
    uint32_t flags_ = 0;
    std::vector<std::pair<int64_t, uint32_t>> flag_timeline_;
    std::vector<int64_t> flag_changes_;
    std::array<std::vector<int64_t>, 7> flag_sets_;

    // records
    std::vector<PairRecord> pairs_;
    std::vector<RowRecord> rows_;
    std::array<std::vector<HistoryWord>, 2> hist_out_words_;
    std::vector<MergedPair> merged_;
    std::array<std::vector<uint32_t>, 2> hist_out_;
    std::array<std::vector<bool>, 2> hist_out_unspecified_;
    bool allow_unspecified_long_ = false;
    std::vector<int64_t> frame_starts_;
    std::vector<int64_t> copy_points_;
    std::vector<int64_t> copies_;
    std::vector<Withdrawal> withdrawals_;
    std::vector<Flush> flushes_;
    ModelStatistics statistics_;
};

}  // namespace kangaroo
