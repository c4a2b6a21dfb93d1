// Register map

#include "registers.h"

namespace kangaroo {

namespace {

std::vector<uint32_t> config_addresses()
{
    std::vector<uint32_t> list = {address::control, address::row_width, address::stagger,
                                  address::ratio,   address::threshold, address::merge,
                                  address::frame_height};
    for (int i = 0; i < knot_count; ++i)
        list.push_back(address::knot0 + 4 * i);
    return list;
}

}  // namespace

bool is_config_register(uint32_t address)
{
    for (uint32_t listed : config_addresses())
        if (listed == address)
            return true;
    return false;
}

bool is_listed_register(uint32_t address)
{
    return is_config_register(address) || address == address::update ||
           address == address::status || address == address::status_clear;
}

uint32_t config_read(const Config& config, uint32_t address)
{
    switch (address) {
    case address::control:
        return uint32_t(config.history_enable);
    case address::row_width:
        return uint32_t(config.row_width) & 0x7F8;
    case address::stagger:
        return uint32_t(config.stagger);
    case address::ratio:
        return uint32_t(config.ratio);
    case address::threshold:
        return uint32_t(config.threshold[0]) | uint32_t(config.threshold[1]) << 8 |
               uint32_t(config.threshold[2]) << 16;
    case address::merge:
        return uint32_t(config.knee) | uint32_t(config.slope) << 16 |
               uint32_t(config.motion_limit) << 24;
    case address::frame_height:
        return uint32_t(config.frame_height);
    default:
        return uint32_t(config.knot[(address - address::knot0) / 4]);
    }
}

Config config_write(const Config& config, uint32_t address, uint32_t data)
{
    Config next = config;
    switch (address) {
    case address::control:
        next.history_enable = int(data & 1);
        break;
    case address::row_width:
        next.row_width = int(data & 0x7F8);
        break;
    case address::stagger:
        next.stagger = int(data & 7);
        break;
    case address::ratio:
        next.ratio = int(data & 0x1FF);
        break;
    case address::threshold:
        next.threshold = {int(data & 0xFF), int(data >> 8 & 0xFF), int(data >> 16 & 0xFF)};
        break;
    case address::merge:
        next.knee = int(data & 0xFFF);
        next.slope = int(data >> 16 & 0xFF);
        next.motion_limit = int(data >> 24 & 0xF);
        break;
    case address::frame_height:
        next.frame_height = int(data & 0x3FF);
        break;
    default:
        next.knot[(address - address::knot0) / 4] = int(data & 0x3FF);
        break;
    }
    return next;
}

std::vector<std::pair<uint32_t, uint32_t>> config_writes(const Config& from, const Config& to)
{
    std::vector<std::pair<uint32_t, uint32_t>> writes;
    for (uint32_t address : config_addresses())
        if (config_read(from, address) != config_read(to, address))
            writes.emplace_back(address, config_read(to, address));
    return writes;
}

}  // namespace kangaroo
