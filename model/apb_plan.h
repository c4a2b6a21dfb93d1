// APB operation list and its pixel side events

#pragma once

#include "block_model.h"
#include "processing.h"

#include <cstdint>
#include <string>
#include <vector>

namespace kangaroo {

enum class ApbKind {
    write = 1,
    write_refused = 2,
    read = 3,
    update = 4,
    clear = 5,
    read_unlisted = 6,
};

// Earliest and latest pix cycle of an event
struct Window {
    int64_t lo = 0;
    int64_t hi = 0;

    Window shifted(int64_t low, int64_t high) const { return {lo + low, hi + high}; }
    bool overlaps(const Window& other) const { return lo <= other.hi && other.lo <= hi; }
};

struct ApbOp {
    ApbKind kind = ApbKind::read;
    int64_t cycle = 0;
    uint32_t address = 0;
    uint32_t data = 0;
    Window start;
    Window end;
    bool status_read = false;

    std::string encode() const;
};

class ApbPlanner {
  public:
    explicit ApbPlanner(const std::vector<StimulusLine>& lines);

    // Operations in the order the testbench runs them; cycle 0 runs right after the previous one
    void write(int64_t cycle, uint32_t address, uint32_t data);
    void write_refused(int64_t cycle, uint32_t address, uint32_t data);
    void read(int64_t cycle, uint32_t address);
    void read_unlisted(int64_t cycle, uint32_t address);
    void update(int64_t cycle);
    void clear(int64_t cycle, uint32_t mask);
    void configure(int64_t cycle, const Config& target);

    const Config& registers() const { return registers_; }
    Window last_end() const { return previous_end_; }
    const std::vector<int64_t>& copy_points() const { return copy_points_; }
    const std::vector<ApbOp>& ops() const { return ops_; }

    // Fewest cycles between an update reaching the pixel side and its copy point
    int64_t copy_lead() const;

    // Hand the events to the model, then check the assumptions against its run
    void schedule(BlockModel& model) const;
    void check(const BlockModel& model);

  private:
    // A transition made inside an op that waits for it is done once that op ends
    struct Transition {
        Window when;
        bool value = false;
        int done_by_op = -1;
    };

    bool done(const Transition& change) const;

    struct Pulse {
        int64_t first = 0;
        int64_t release = 0;
    };

    struct UpdateEvent {
        int64_t edge = 0;
        Config config;
    };

    struct ClearEvent {
        Window arrival;
        uint32_t mask = 0;
    };

    Window begin(int64_t cycle);
    void finish(ApbOp op);
    void pass_resets(int64_t until);
    void pass_apb_resets(int64_t until, int64_t cycle);
    void raise_request(Window land);
    void drop_request(Window land);
    int ack_visible(Window when) const;
    void add_flag6(const Transition& change);
    int flag6(Window when) const;
    int64_t next_copy_point(int64_t after) const;
    bool copy_point_in(Window when) const;
    bool pix_reset_in(Window when) const;
    [[noreturn]] void fail(const std::string& text) const;

    const std::vector<StimulusLine>& lines_;
    std::vector<ApbOp> ops_;
    Window previous_end_ = {-1000, -1000};

    // register file and handshakes as software sees them
    Config registers_;
    bool request_ = false;
    bool pix_pending_ = false;
    int64_t pending_copy_ = -1;
    std::vector<Transition> ack_;
    Window clear_busy_ = {-1, -1};

    // pixel side facts taken from the stimulus
    std::vector<int64_t> copy_points_;
    std::vector<Pulse> pix_resets_;
    std::vector<Pulse> apb_resets_;
    size_t pix_resets_passed_ = 0;
    size_t apb_resets_passed_ = 0;
    std::vector<Transition> flag6_;

    // events and assumptions
    std::vector<UpdateEvent> updates_;
    std::vector<int64_t> withdrawals_;
    std::vector<ClearEvent> clears_;
    std::vector<std::pair<int64_t, int64_t>> expected_copies_;
};

}  // namespace kangaroo
