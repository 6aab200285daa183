// Shift driver for the scan_shift_top wrapper under Verilator

#include "Vscan_shift_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <memory>
#include <string>
#include <vector>

static int usage() {
    std::cerr << "usage: scan_shift_sim PATTERN RESULT SNAPSHOTS FLOPS SEED\n";
    return 2;
}

int main(int argc, char** argv) {
    if (argc != 6) return usage();
    const std::string pattern_path = argv[1];
    const std::string result_path = argv[2];
    const int snapshots = std::atoi(argv[3]);
    const int flop_count = std::atoi(argv[4]);
    const int seed = std::atoi(argv[5]);

    // Pattern, one line a cycle after the header, with character j for scan_in[j]
    std::ifstream pattern(pattern_path);
    int cycles = 0;
    int chains = 0;
    if (!(pattern >> cycles >> chains) || cycles <= snapshots || chains < 1 || chains > 32) {
        std::cerr << "scan_shift_sim: bad pattern header in " << pattern_path << "\n";
        return 2;
    }
    std::vector<uint32_t> scan_in(cycles);
    for (int cycle = 0; cycle < cycles; ++cycle) {
        std::string line;
        if (!(pattern >> line) || static_cast<int>(line.size()) != chains) {
            std::cerr << "scan_shift_sim: bad pattern line " << cycle + 2 << "\n";
            return 2;
        }
        uint32_t value = 0;
        for (int chain = 0; chain < chains; ++chain) {
            if (line[chain] == '1') value |= 1u << chain;
        }
        scan_in[cycle] = value;
    }

    // Flops start from random values, so a broken chain cannot pass on a reset state.
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(seed);
    auto top = std::make_unique<Vscan_shift_top>(context.get());
    const int flop_width = static_cast<int>(sizeof(top->flops) * 8);
    if (flop_count > flop_width) {
        std::cerr << "scan_shift_sim: " << flop_count << " flops, wrapper has " << flop_width << "\n";
        return 2;
    }

    std::ofstream result(result_path);
    top->clk = 0;
    top->cfg_clk = 0;
    top->scan_in = 0;
    top->eval();

    // Shift
    // scan_out is read at the end of the low phase, just before the rising edge.
    for (int cycle = 0; cycle < cycles; ++cycle) {
        top->scan_in = scan_in[cycle];
        top->eval();
        std::string out(chains, '0');
        for (int chain = 0; chain < chains; ++chain) {
            if ((top->scan_out >> chain) & 1) out[chain] = '1';
        }
        result << "out " << out << "\n";

        top->clk = 1;
        top->cfg_clk = 1;
        top->eval();
        if (cycle >= cycles - snapshots) {
            std::string flops(flop_count, '0');
            for (int index = 0; index < flop_count; ++index) {
                if ((top->flops[index / 32] >> (index % 32)) & 1) flops[index] = '1';
            }
            result << "flops " << flops << "\n";
        }

        top->clk = 0;
        top->cfg_clk = 0;
        top->eval();
    }

    top->final();
    result << "end " << cycles << "\n";
    result.close();
    if (!result) {
        std::cerr << "scan_shift_sim: cannot write " << result_path << "\n";
        return 2;
    }
    return 0;
}
