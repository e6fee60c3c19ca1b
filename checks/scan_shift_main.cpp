// Scan shift through all eight chains of the oce netlist
#include "Voce.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

namespace {

constexpr int kChains = 8;

struct Chain {
  int length = 0;
  bool inverted = false;
  std::vector<uint8_t> pattern;
  std::vector<uint8_t> seen;
  long first_mismatch = -1;
};

uint64_t next_random(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

// Source chain, delay and polarity at which a failing chain's output matches a pattern
struct Origin {
  int source = -1;
  long delay = 0;
  bool inverted = false;
};

Origin find_origin(const std::vector<Chain> &chains, int chain, long cycles) {
  const std::vector<uint8_t> &seen = chains[chain].seen;
  for (long delay = 1; delay < cycles / 2; ++delay) {
    for (int source = 0; source < kChains; ++source) {
      const std::vector<uint8_t> &pattern = chains[source].pattern;
      for (int polarity = 0; polarity < 2; ++polarity) {
        bool match = true;
        for (long cycle = delay; cycle < cycles; ++cycle) {
          if (seen[cycle] != (pattern[cycle - delay] ^ polarity)) {
            match = false;
            break;
          }
        }
        if (match) {
          return {source, delay, polarity == 1};
        }
      }
    }
  }
  return {};
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 1 + kChains) {
    std::fprintf(stderr, "usage: %s LENGTH0 .. LENGTH7\n", argv[0]);
    return 2;
  }

  std::vector<Chain> chains(kChains);
  int longest = 0;
  for (int i = 0; i < kChains; ++i) {
    chains[i].length = std::atoi(argv[1 + i]);
    if (chains[i].length < 1) {
      std::fprintf(stderr, "chain %d has no flops\n", i);
      return 2;
    }
    chains[i].inverted = chains[i].length % 2;
    if (chains[i].length > longest) {
      longest = chains[i].length;
    }
  }

  // Patterns
  // Each chain gets its own sequence, so that two chains crossed into each other show.
  const long pattern_length = longest + 256;
  const long cycles = pattern_length + longest + 1;
  for (int i = 0; i < kChains; ++i) {
    uint64_t state = 0x9e3779b97f4a7c15ULL * (i + 1);
    chains[i].pattern.resize(cycles);
    chains[i].seen.resize(cycles);
    for (long cycle = 0; cycle < cycles; ++cycle) {
      chains[i].pattern[cycle] = next_random(state) >> 63;
    }
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Voce>(context.get());

  // Shift mode
  top->scan_en = 1;
  top->test_mode = 1;
  top->core_rst_n = 1;
  top->fabric_rst_n = 1;
  top->core_clk = 0;
  top->fabric_clk = 0;
  top->scan_in = 0;
  top->eval();

  // Both clocks on one tester edge
  for (long cycle = 0; cycle < cycles; ++cycle) {
    uint8_t scan_in = 0;
    for (int i = 0; i < kChains; ++i) {
      Chain &chain = chains[i];
      const uint8_t out = (top->scan_out >> i) & 1;
      chain.seen[cycle] = out;
      const long sent = cycle - chain.length;
      if (sent >= 0 && sent < pattern_length && chain.first_mismatch < 0 &&
          out != (chain.pattern[sent] ^ chain.inverted)) {
        chain.first_mismatch = cycle;
      }
      scan_in |= chain.pattern[cycle] << i;
    }

    top->scan_in = scan_in;
    top->eval();
    top->core_clk = 1;
    top->fabric_clk = 1;
    top->eval();
    top->core_clk = 0;
    top->fabric_clk = 0;
    top->eval();
  }
  top->final();

  // Result per chain
  int failures = 0;
  for (int i = 0; i < kChains; ++i) {
    const Chain &chain = chains[i];
    if (chain.first_mismatch < 0) {
      std::printf("chain %d length %d ok\n", i, chain.length);
      continue;
    }
    ++failures;
    const long cycle = chain.first_mismatch;
    const int expected = chain.pattern[cycle - chain.length] ^ chain.inverted;
    std::printf("chain %d length %d mismatch at cycle %ld: scan_out[%d] %d, expected %d", i,
                chain.length, cycle, i, chain.seen[cycle], expected);
    const Origin origin = find_origin(chains, i, cycles);
    if (origin.source < 0) {
      std::printf(" (no pattern seen)\n");
    } else if (origin.source == i) {
      std::printf(" (pattern returns after %ld cycles, %s)\n", origin.delay,
                  origin.inverted ? "inverted" : "not inverted");
    } else {
      std::printf(" (chain %d's pattern arrives after %ld cycles, %s)\n", origin.source,
                  origin.delay, origin.inverted ? "inverted" : "not inverted");
    }
  }
  std::printf("scan shift: %d of %d chains fail, %ld cycles\n", failures, kChains, cycles);
  return failures ? 1 : 0;
}
