// Pixel arithmetic

#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace kangaroo {

constexpr int knot_count = 17;
constexpr uint32_t filler_word = 0xFF000000u;

struct Config {
    int history_enable = 0;
    int row_width = 1280;
    int stagger = 4;
    int ratio = 0x100;
    std::array<int, 3> threshold = {0x10, 0x20, 0x40};
    int knee = 3072;
    int slope = 16;
    int motion_limit = 8;
    int frame_height = 960;
    std::array<int, knot_count> knot = reset_knots();

    static std::array<int, knot_count> reset_knots();
    bool operator==(const Config& other) const;
    bool operator!=(const Config& other) const { return !(*this == other); }
};

// Signed shift that rounds toward minus infinity
int shift_down(int64_t value, int bits);

int noise_sigma(const std::array<int, knot_count>& knot, int history);
int short_sigma(int sigma, int ratio);
int sigma_limit(int sigma, int threshold);
int blend_weight(int sad, int sigma, const std::array<int, 3>& threshold);
int motion_step(int previous, int weight, int history_count);
int blend(int current, int history, int motion);
int merge_pixel(int long_pixel, int short_pixel, int long_motion, int short_motion,
                const Config& config);

// Sum of absolute differences over one segment, pixels first..last of the row
int window_sad(const std::vector<int>& difference, int first, int last, int x, int window);

// History word and ring word layouts
uint32_t history_word(int pixel0, int pixel1, int count0, int count1);
int word_pixel(uint32_t word, int lane);
int word_count(uint32_t word, int lane);
std::array<uint32_t, 3> pack_group(const std::array<int, 8>& pixels);
std::array<int, 8> unpack_group(const std::array<uint32_t, 3>& words);

}  // namespace kangaroo
