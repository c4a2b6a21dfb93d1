// Register map

#pragma once

#include "processing.h"

#include <cstdint>
#include <utility>
#include <vector>

namespace kangaroo {

namespace address {
constexpr uint32_t control = 0x000;
constexpr uint32_t update = 0x004;
constexpr uint32_t row_width = 0x008;
constexpr uint32_t stagger = 0x00C;
constexpr uint32_t ratio = 0x010;
constexpr uint32_t threshold = 0x014;
constexpr uint32_t merge = 0x018;
constexpr uint32_t frame_height = 0x01C;
constexpr uint32_t knot0 = 0x040;
constexpr uint32_t status = 0x100;
constexpr uint32_t status_clear = 0x104;
}  // namespace address

namespace status_bit {
constexpr uint32_t underrun_long = 1u << 0;
constexpr uint32_t underrun_short = 1u << 1;
constexpr uint32_t overflow_long = 1u << 2;
constexpr uint32_t overflow_short = 1u << 3;
constexpr uint32_t ring_order = 1u << 4;
constexpr uint32_t row_length = 1u << 5;
constexpr uint32_t pixel_reset = 1u << 6;
}  // namespace status_bit

bool is_config_register(uint32_t address);
bool is_listed_register(uint32_t address);

// Value that a read of a configuration register returns
uint32_t config_read(const Config& config, uint32_t address);

// Configuration after a write that the register file accepts
Config config_write(const Config& config, uint32_t address, uint32_t data);

// Writes that turn one register file content into another, in address order
std::vector<std::pair<uint32_t, uint32_t>> config_writes(const Config& from, const Config& to);

}  // namespace kangaroo
