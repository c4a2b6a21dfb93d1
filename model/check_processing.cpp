// Directed checks of the pixel arithmetic

#include "processing.h"

#include <cstdio>
#include <string>

using namespace kangaroo;

namespace {

int failures = 0;
int checks = 0;

void expect(const std::string& name, int64_t got, int64_t wanted)
{
    ++checks;
    if (got == wanted)
        return;
    ++failures;
    std::printf("FAIL %s: got %lld, expected %lld\n", name.c_str(), (long long)got,
                (long long)wanted);
}

void check_noise_model()
{
    std::printf("checking noise model\n");
    Config config;
    config.knot[3] = 100;
    config.knot[4] = 60;
    config.knot[15] = 200;
    config.knot[16] = 1000;

    // Knot boundary and a falling segment, where the shift must round down
    expect("sigma at knot 4", noise_sigma(config.knot, 0x400), 60);
    expect("sigma below knot 4", noise_sigma(config.knot, 0x3FF), 60);
    expect("sigma mid segment 3", noise_sigma(config.knot, 0x380), 80);
    expect("sigma one above knot 3", noise_sigma(config.knot, 0x301), 99);
    expect("sigma at 4095", noise_sigma(config.knot, 4095), 996);
    expect("sigma at 0 with reset knots", noise_sigma(Config().knot, 0), 16);
    expect("sigma at 0x1F0 with reset knots", noise_sigma(Config().knot, 0x1F0), 23);

    expect("short sigma saturates", short_sigma(100, 0x100), 1023);
    expect("short sigma ratio 1.5", short_sigma(50, 0x18), 75);
}

void check_weight()
{
    std::printf("checking weight\n");
    std::array<int, 3> threshold = {0x10, 0x18, 0x20};
    expect("limit 1.5", sigma_limit(64, 0x18), 96);
    expect("weight 2", blend_weight(100, 64, threshold), 2);
    expect("weight 0 at equal limit", blend_weight(64, 64, threshold), 0);
    expect("weight 3", blend_weight(129, 64, threshold), 3);
}

void check_motion_step()
{
    std::printf("checking motion function\n");
    expect("F(15, 0, 15)", motion_step(15, 0, 15), 14);
    expect("F(0, 0, 1)", motion_step(0, 0, 1), 0);
    expect("F(1, 0, 2)", motion_step(1, 0, 2), 0);
    expect("F(4, 1, 7)", motion_step(4, 1, 7), 6);
    expect("F(4, 1, 8)", motion_step(4, 1, 8), 6);
    expect("F(13, 2, 5)", motion_step(13, 2, 5), 15);
    expect("F(3, 2, 6)", motion_step(3, 2, 6), 8);
    expect("F(0, 3, 0)", motion_step(0, 3, 0), 15);
}

void check_blend()
{
    std::printf("checking recursive blend\n");
    expect("blend falling", blend(100, 200, 4), 169);
    expect("blend rising", blend(200, 100, 4), 131);
    expect("blend m 15 falling", blend(100, 200, 15), 100);
    expect("blend m 0 falling by 8", blend(92, 100, 0), 100);
    expect("blend m 0 falling by 9", blend(91, 100, 0), 99);
}

void check_merge()
{
    std::printf("checking merge\n");
    Config config;
    config.ratio = 0x100;
    config.knee = 3072;
    config.slope = 16;

    config.motion_limit = 8;
    expect("snap to short", merge_pixel(3200, 250, 3, 9, config), 4000);
    expect("snap to long", merge_pixel(3184, 250, 8, 0, config), 3184);
    config.motion_limit = 10;
    expect("blend at ws 8", merge_pixel(3200, 250, 3, 9, config), 3600);
    expect("below knee", merge_pixel(3072, 4095, 15, 15, config), 3072);

    config.ratio = 0x1FF;
    expect("scaled saturates", merge_pixel(4095, 4095, 0, 0, config), 65535);
}

void check_window()
{
    std::printf("checking window SAD\n");
    std::vector<int> difference = {9, 1, 2, 3, 4, 9};
    expect("W5 left edge", window_sad(difference, 1, 4, 1, 5), 8);
    expect("W5 inside", window_sad(difference, 1, 4, 2, 5), 11);
    expect("W5 right edge", window_sad(difference, 1, 4, 4, 5), 17);
    expect("W3 left edge", window_sad(difference, 1, 4, 1, 3), 4);
    expect("W7 left edge", window_sad(difference, 1, 4, 1, 7), 13);
    expect("W5 single pixel", window_sad(difference, 3, 3, 3, 5), 15);
}

void check_words()
{
    std::printf("checking word layouts\n");
    std::array<uint32_t, 3> words = pack_group({1, 2, 3, 4, 5, 6, 7, 8});
    expect("ring word 0", words[0], 0x03002001);
    expect("ring word 1", words[1], 0x60050040);
    expect("ring word 2", words[2], 0x00800700);
    std::array<int, 8> pixels = unpack_group({0xFFFFFFFFu, 0, 0x80000000u});
    expect("unpack p2", pixels[2], 0x0FF);
    expect("unpack p7", pixels[7], 0x800);
    expect("history word", history_word(0xABC, 0x123, 4, 15), 0xF4123ABC);
    expect("history count lane 1", word_count(0xF4123ABC, 1), 15);
}

}  // namespace

int main()
{
    check_noise_model();
    check_weight();
    check_motion_step();
    check_blend();
    check_merge();
    check_window();
    check_words();
    if (failures) {
        std::printf("processing checks: %d of %d failed\n", failures, checks);
        return 1;
    }
    std::printf("processing checks: all %d passed\n", checks);
    return 0;
}
