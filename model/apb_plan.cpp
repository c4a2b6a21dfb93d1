// APB operation list and its pixel side events

#include "apb_plan.h"

#include "registers.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <sstream>

namespace kangaroo {

namespace {

// Estimated APB timing in pix cycles (pclk is three pix cycles)
constexpr int64_t align_late = 3;
constexpr int64_t transfer_early = 6;
constexpr int64_t transfer_late = 15;
constexpr int64_t cross_to_pix_early = 1;
constexpr int64_t cross_to_pix_late = 4;
constexpr int64_t cross_to_apb_early = 6;
constexpr int64_t cross_to_apb_late = 12;
constexpr int64_t poll_early = 6;
constexpr int64_t poll_late = 30;
constexpr int64_t clear_done_early = 19;
constexpr int64_t clear_done_late = 66;
constexpr int64_t status_settle = 20;
constexpr int64_t copy_margin = 30;

}  // namespace

std::string ApbOp::encode() const
{
    char text[32];
    std::snprintf(text, sizeof text, "%01x%06llx%03x%08x000000", unsigned(kind),
                  (unsigned long long)(cycle & 0xFFFFFF), unsigned(address & 0xFFF),
                  unsigned(data));
    return text;
}

ApbPlanner::ApbPlanner(const std::vector<StimulusLine>& lines) : lines_(lines)
{
    // Reset pulses of both domains
    auto pulses = [&](bool StimulusLine::*pin) {
        std::vector<Pulse> list;
        for (int64_t t = 0; t < int64_t(lines.size()); ++t) {
            if (lines[t].*pin || (t > 0 && !(lines[t - 1].*pin)))
                continue;
            int64_t release = t;
            while (release < int64_t(lines.size()) && !(lines[release].*pin))
                ++release;
            list.push_back({t, release});
        }
        return list;
    };
    pix_resets_ = pulses(&StimulusLine::pix_rst_n);
    apb_resets_ = pulses(&StimulusLine::presetn);

    // A pulse between two edges in scan mode releases at the edge that follows it
    for (int64_t t = 0; t < int64_t(lines.size()); ++t)
        if (lines[t].pix_pulse)
            pix_resets_.push_back({t, t});
    std::sort(pix_resets_.begin(), pix_resets_.end(),
              [](const Pulse& a, const Pulse& b) { return a.first < b.first; });
    for (const Pulse& pulse : pix_resets_)
        flag6_.push_back({{pulse.first, pulse.first}, true});

    // Frame starts and copy points as the pixel side sees them
    std::vector<int64_t> starts;
    std::array<bool, 2> pin_before = {false, false};
    for (int64_t t = 0; t < int64_t(lines.size()); ++t) {
        const StimulusLine& line = lines[t];
        if (line.pix_pulse)
            pin_before = {false, false};
        bool active = line.pix_rst_n && (line.scan_mode || (pin_before[0] && pin_before[1]));
        pin_before[1] = pin_before[0];
        pin_before[0] = line.pix_rst_n;
        if (active && line.valid && line.start && !line.is_short && line.row == 0)
            starts.push_back(t);
    }
    for (size_t i = 0; i < starts.size(); ++i) {
        int64_t copy = starts[i] + 24;
        if (i + 1 < starts.size() && starts[i + 1] <= copy)
            continue;
        if (copy >= int64_t(lines.size()) || pix_reset_in({starts[i] + 1, copy}))
            continue;
        copy_points_.push_back(copy);
    }
}

void ApbPlanner::fail(const std::string& text) const
{
    std::ostringstream message;
    message << "APB op " << ops_.size() << ": " << text;
    throw ModelError(message.str());
}

bool ApbPlanner::pix_reset_in(Window when) const
{
    for (const Pulse& pulse : pix_resets_)
        if (pulse.first <= when.hi && pulse.release + 1 >= when.lo)
            return true;
    return false;
}

bool ApbPlanner::copy_point_in(Window when) const
{
    for (int64_t copy : copy_points_)
        if (copy >= when.lo && copy <= when.hi)
            return true;
    return false;
}

int64_t ApbPlanner::next_copy_point(int64_t after) const
{
    for (int64_t copy : copy_points_)
        if (copy > after)
            return copy;
    return -1;
}

int64_t ApbPlanner::copy_lead() const
{
    int64_t lead = -1;
    for (const auto& [copy, arrival] : expected_copies_)
        if (lead < 0 || copy - arrival < lead)
            lead = copy - arrival;
    return lead;
}

bool ApbPlanner::done(const Transition& change) const
{
    return change.done_by_op >= 0 && change.done_by_op < int(ops_.size());
}

void ApbPlanner::add_flag6(const Transition& change)
{
    auto later = std::find_if(flag6_.begin(), flag6_.end(), [&](const Transition& other) {
        return other.when.lo > change.when.lo;
    });
    flag6_.insert(later, change);
}

int ApbPlanner::flag6(Window when) const
{
    int value = 0;
    for (const Transition& change : flag6_) {
        if (!done(change) && change.when.overlaps(when))
            return -1;
        if (done(change) || change.when.hi < when.lo)
            value = change.value;
    }
    return value;
}

int ApbPlanner::ack_visible(Window when) const
{
    int value = 0;
    for (const Transition& change : ack_) {
        Window visible = change.when.shifted(cross_to_apb_early, cross_to_apb_late);
        if (!done(change) && visible.overlaps(when))
            return -1;
        if (done(change) || visible.hi < when.lo)
            value = change.value;
    }
    return value;
}

// Pixel resets drop a pending request and acknowledge a held one again after release

void ApbPlanner::pass_resets(int64_t until)
{
    while (pix_resets_passed_ < pix_resets_.size() &&
           pix_resets_[pix_resets_passed_].first <= until) {
        const Pulse& pulse = pix_resets_[pix_resets_passed_++];
        if (pix_pending_ && pulse.first <= pending_copy_) {
            ack_.pop_back();
            expected_copies_.pop_back();
        } else if (!ack_.empty() && ack_.back().value) {
            ack_.push_back({{pulse.first, pulse.first}, false});
        }
        pix_pending_ = false;
        int64_t released = pulse.release > pulse.first ? pulse.release + 2 : pulse.release;
        if (request_)
            ack_.push_back({{released, pulse.release + 6}, true});
    }
}

Window ApbPlanner::begin(int64_t cycle)
{
    Window start = {std::max(cycle, previous_end_.lo),
                    std::max(cycle, previous_end_.hi) + align_late};

    // APB resets between the previous op and this one
    while (apb_resets_passed_ < apb_resets_.size() &&
           apb_resets_[apb_resets_passed_].first <= start.hi) {
        const Pulse& pulse = apb_resets_[apb_resets_passed_++];
        if (previous_end_.hi + align_late >= pulse.first)
            fail("an op is still running when presetn falls");
        if (cycle < pulse.release)
            fail("op placed before presetn is released");
        if (clear_busy_.hi >= pulse.first)
            fail("a status clear is busy when presetn falls");

        pass_resets(pulse.first);
        int64_t copy = pix_pending_ ? pending_copy_ : -1;
        if (request_)
            drop_request({pulse.first, pulse.first});
        registers_ = Config();

        // apb_pready waits until both handshakes are idle
        int64_t ready = pulse.release + align_late;
        if (copy >= 0)
            ready = std::max(ready, copy + 40);
        if (!ack_.empty())
            ready = std::max(ready, ack_.back().when.hi + cross_to_apb_late + poll_early);
        start.lo = std::max(start.lo, pulse.release);
        start.hi = std::max(start.hi, ready);
    }

    pass_resets(start.hi);
    return start;
}

void ApbPlanner::finish(ApbOp op)
{
    previous_end_ = op.end;
    ops_.push_back(op);
}

// Update handshake

void ApbPlanner::raise_request(Window land)
{
    if (request_)
        return;
    request_ = true;
    Window arrival = land.shifted(cross_to_pix_early, cross_to_pix_late);
    pass_resets(arrival.hi);
    if (pix_reset_in(arrival))
        fail("update request reaches a pixel side in reset");
    int pixel_reset_flag = flag6(arrival);
    if (pixel_reset_flag < 0)
        fail("STATUS bit 6 changes while the update request arrives");
    updates_.push_back({arrival.lo, registers_});

    if (pixel_reset_flag) {
        ack_.push_back({arrival.shifted(0, 2), true});
        return;
    }
    // Keep the arrival well clear of copy points, whatever the real APB timing
    if (copy_point_in(arrival.shifted(-copy_margin, copy_margin)))
        fail("update request reaches the pixel side near a copy point");
    int64_t copy = next_copy_point(arrival.hi);
    if (copy < 0)
        fail("no copy point follows the update request");

    ack_.push_back({{copy, copy}, true});
    pix_pending_ = true;
    pending_copy_ = copy;
    expected_copies_.push_back({copy, arrival.hi});
}

void ApbPlanner::drop_request(Window land)
{
    if (!request_)
        return;
    request_ = false;
    Window arrival = land.shifted(cross_to_pix_early, cross_to_pix_late);
    pass_resets(arrival.hi);

    if (pix_pending_) {
        if (pending_copy_ > arrival.hi + 1) {
            ack_.pop_back();
            expected_copies_.pop_back();
            withdrawals_.push_back(arrival.lo);
            pix_pending_ = false;
            return;
        }
        if (pending_copy_ >= arrival.lo - 1)
            fail("update request withdrawn at its copy point");
        pix_pending_ = false;
    }

    if (!ack_.empty() && ack_.back().value) {
        Window fall = arrival.shifted(0, 1);
        if (ack_.back().when.hi >= fall.lo)
            fail("update request falls before its acknowledge is sure to rise");
        ack_.push_back({fall, false});
    }
}

// Operations

void ApbPlanner::write(int64_t cycle, uint32_t address, uint32_t data)
{
    ApbOp op;
    op.kind = ApbKind::write;
    op.cycle = cycle;
    op.address = address;
    op.data = data;
    op.start = begin(cycle);
    Window land = op.start.shifted(transfer_early, transfer_late);
    op.end = land;

    if (is_config_register(address)) {
        if (request_ || ack_visible({op.start.lo, land.hi}) != 0)
            fail("configuration write while the update handshake is not idle");
        registers_ = config_write(registers_, address, data);
    } else if (address == address::update) {
        if (data & 1)
            raise_request(land);
        else
            drop_request(land);
    } else if (address == address::status_clear) {
        if (clear_busy_.hi >= op.start.lo)
            fail("status clear written while a clear may be busy");
        Window arrival = land.shifted(cross_to_pix_early, cross_to_pix_late);
        clears_.push_back({arrival, data & 0x7F});
        if (data & status_bit::pixel_reset)
            add_flag6({arrival, false});
        clear_busy_ = {land.hi, arrival.hi + clear_done_late};
    } else {
        fail("plain write to a register that the list does not support");
    }
    finish(op);
}

void ApbPlanner::write_refused(int64_t cycle, uint32_t address, uint32_t data)
{
    ApbOp op;
    op.kind = ApbKind::write_refused;
    op.cycle = cycle;
    op.address = address;
    op.data = data;
    op.start = begin(cycle);
    op.end = op.start.shifted(transfer_early, transfer_late);

    if (is_config_register(address)) {
        if (!request_ && ack_visible({op.start.lo, op.end.hi}) != 1)
            fail("configuration write is not sure to be refused");
    } else if (address == address::status_clear) {
        // Sure only when it directly follows the write that started the clear
        bool follows = !ops_.empty() && ops_.back().kind == ApbKind::write &&
                       ops_.back().address == address::status_clear &&
                       cycle <= ops_.back().end.lo;
        if (!follows)
            fail("status clear write is not sure to meet a busy clear");
    } else if (is_listed_register(address)) {
        fail("write to a listed register is not refused");
    }
    finish(op);
}

void ApbPlanner::read(int64_t cycle, uint32_t address)
{
    ApbOp op;
    op.kind = ApbKind::read;
    op.cycle = cycle;
    op.address = address;
    op.start = begin(cycle);
    op.end = op.start.shifted(transfer_early, transfer_late);

    if (is_config_register(address)) {
        op.data = config_read(registers_, address);
    } else if (address == address::update) {
        int ack = ack_visible({op.start.lo, op.end.hi});
        if (ack < 0)
            fail("UPDATE read while the acknowledge may change");
        op.data = uint32_t(request_) | uint32_t(ack) << 1;
    } else if (address == address::status) {
        op.status_read = true;
    } else {
        fail("read of a register whose value the model does not give");
    }
    finish(op);
}

void ApbPlanner::read_unlisted(int64_t cycle, uint32_t address)
{
    if (is_listed_register(address))
        fail("address is listed");
    ApbOp op;
    op.kind = ApbKind::read_unlisted;
    op.cycle = cycle;
    op.address = address;
    op.start = begin(cycle);
    op.end = op.start.shifted(transfer_early, transfer_late);
    finish(op);
}

void ApbPlanner::update(int64_t cycle)
{
    ApbOp op;
    op.kind = ApbKind::update;
    op.cycle = cycle;
    op.address = address::update;
    op.start = begin(cycle);

    // Raise the request and poll for the acknowledge
    Window raise = op.start.shifted(transfer_early, transfer_late);
    raise_request(raise);
    Transition rise = ack_.back();
    if (!rise.value)
        fail("update finds no rising acknowledge");
    Window seen = rise.when.shifted(cross_to_apb_early, cross_to_apb_late);
    Window polled = {std::max(raise.lo, seen.lo) + poll_early,
                     std::max(raise.hi, seen.hi) + poll_late};

    // Drop the request and poll for the acknowledge to fall
    Window drop = polled.shifted(transfer_early, transfer_late);
    drop_request(drop);
    Window fallen = ack_.back().when.shifted(cross_to_apb_early, cross_to_apb_late);
    op.end = {std::max(drop.lo, fallen.lo) + poll_early, std::max(drop.hi, fallen.hi) + poll_late};

    if (pix_reset_in({op.start.lo, op.end.hi}))
        fail("pixel reset during an update sequence");
    for (Transition& change : ack_)
        if (change.done_by_op < 0)
            change.done_by_op = int(ops_.size());
    finish(op);
}

void ApbPlanner::clear(int64_t cycle, uint32_t mask)
{
    ApbOp op;
    op.kind = ApbKind::clear;
    op.cycle = cycle;
    op.address = address::status_clear;
    op.data = mask;
    op.start = begin(cycle);
    if (clear_busy_.hi >= op.start.lo)
        fail("status clear while a clear may be busy");

    Window land = op.start.shifted(transfer_early, transfer_late);
    Window arrival = land.shifted(cross_to_pix_early, cross_to_pix_late);
    clears_.push_back({arrival, mask});
    if (mask & status_bit::pixel_reset)
        add_flag6({arrival, false, int(ops_.size())});
    op.end = {arrival.lo + clear_done_early, arrival.hi + clear_done_late};

    // The op itself waits until the clear is idle
    clear_busy_ = {-1, -1};
    if (pix_reset_in({arrival.lo, op.end.hi}))
        fail("pixel reset during a status clear");
    finish(op);
}

void ApbPlanner::configure(int64_t cycle, const Config& target)
{
    for (const auto& [address, data] : config_writes(registers_, target)) {
        write(cycle, address, data);
        cycle = 0;
    }
}

// Model events and checks

void ApbPlanner::schedule(BlockModel& model) const
{
    for (const UpdateEvent& event : updates_)
        model.schedule_update(event.edge, event.config);
    for (int64_t edge : withdrawals_)
        model.schedule_withdrawal(edge);
    for (const ClearEvent& event : clears_)
        model.schedule_clear(event.arrival.lo, event.mask);
}

void ApbPlanner::check(const BlockModel& model)
{
    if (previous_end_.hi >= int64_t(lines_.size()))
        throw ModelError("APB ops may still run after the last stimulus line");

    if (model.copy_points() != copy_points_)
        throw ModelError("copy points of the model differ from those of the stimulus");

    std::vector<int64_t> expected;
    for (const auto& [copy, arrival] : expected_copies_)
        expected.push_back(copy);
    std::sort(expected.begin(), expected.end());
    if (model.copies() != expected)
        throw ModelError("configuration copies of the model differ from the planned ones");

    for (const Withdrawal& withdrawal : model.withdrawals())
        if (withdrawal.pending && !withdrawal.matches_shadow)
            throw ModelError("a withdrawn update differs from the shadow registers");

    for (const ClearEvent& event : clears_)
        if (model.flag_set_between(event.arrival.lo - 2, event.arrival.hi + 2, event.mask))
            throw ModelError("a flag is set while its clear arrives");

    for (size_t i = 0; i < ops_.size(); ++i) {
        ApbOp& op = ops_[i];
        if (!op.status_read)
            continue;
        // STATUS is sampled at the setup phase and lags the pixel side flags
        Window sampled = {op.start.lo - status_settle, op.start.hi + align_late + 3};
        if (model.flags_change_between(sampled.lo, sampled.hi)) {
            std::ostringstream message;
            message << "APB op " << i << ": STATUS read at cycles " << op.start.lo << " to "
                    << op.start.hi << " while flags change";
            throw ModelError(message.str());
        }
        op.data = model.flags_after(op.start.lo) & 0x7F;
    }
}

}  // namespace kangaroo
