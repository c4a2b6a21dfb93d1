// Test cases of the testbench runs

#pragma once

#include "apb_plan.h"
#include "stimulus.h"

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

namespace kangaroo {

struct TestCase {
    explicit TestCase(uint64_t seed) : seed(seed), stimulus(seed) {}

    uint64_t seed;
    Stimulus stimulus;
    std::unique_ptr<ApbPlanner> apb;
    bool workload = false;
    int64_t window_start = 0;
    int64_t window_end = 0;
    bool unspecified_long = false;
    std::function<void(const BlockModel& model)> check;
};

struct Scenario {
    std::string name;
    uint64_t seed;
    void (*build)(TestCase& test);
};

const std::vector<Scenario>& scenarios();

}  // namespace kangaroo
