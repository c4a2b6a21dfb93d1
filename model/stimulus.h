// Stimulus construction

#pragma once

#include "block_model.h"

#include <cstdint>
#include <functional>
#include <utility>
#include <vector>

namespace kangaroo {

class Random {
  public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next();
    int below(int limit) { return int(next() % uint64_t(limit)); }
    int between(int low, int high) { return low + below(high - low + 1); }
    bool chance(int percent) { return below(100) < percent; }

  private:
    uint64_t state_;
};

uint64_t mix(uint64_t value);

// Test picture: a graded background, a bright band for the short exposure, a ramp
// across the merge knee, a moving block, and noise that changes every frame
class Scene {
  public:
    explicit Scene(uint64_t seed) : seed_(seed) {}
    std::vector<int> row(int frame, int row, bool is_short, int width) const;

  private:
    int radiance(int frame, int row, int x, int width) const;
    int noise(int frame, int row, int x, bool is_short) const;
    uint64_t seed_;
};

struct RowShape {
    int beats = -1;
    bool end = true;
    std::vector<std::pair<int, int>> gaps;
    bool scramble = false;
    int gap_after = -1;
    int stray = 0;
};

struct FrameShape {
    int width = 1280;
    int rows = 4;
    int stagger = 0;
    int row_gap = 8;
    std::vector<std::pair<bool, int>> order;
    std::function<void(bool is_short, int index, RowShape& shape)> shape_row;
    std::function<void(bool is_short, int index, std::vector<int>& pixels)> paint_row;
};

std::vector<std::pair<bool, int>> standard_order(int rows, int stagger);

class Stimulus {
  public:
    explicit Stimulus(uint64_t seed) : random_(seed) {}

    std::vector<StimulusLine> lines;
    std::vector<int64_t> frame_starts;
    std::vector<std::pair<int64_t, int64_t>> short_rows;

    int64_t now() const { return int64_t(lines.size()); }
    void power_up();
    void idle(int64_t cycles);
    void idle_until(int64_t cycle);
    int64_t row(bool is_short, int index, const std::vector<int>& pixels, const RowShape& shape);
    int64_t frame(const Scene& scene, int frame_number, const FrameShape& shape);
    void truncate(int64_t length);

    // Per cycle controls over cycles first .. first + count - 1
    void set_allow(int exposure, int64_t first, int64_t count, bool value);
    void set_ready(int exposure, int64_t first, int64_t count, bool value);
    void pix_reset(int64_t first, int64_t count);
    void apb_reset(int64_t first, int64_t count);
    void set_scan_mode(int64_t first, int64_t count);
    void pix_reset_pulse(int64_t cycle);
    void restart_dma(int64_t cycle);
    void scramble_idle(int64_t first, int64_t last);

  private:
    StimulusLine& line_at(int64_t cycle);
    Random random_;
};

}  // namespace kangaroo
