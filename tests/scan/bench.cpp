#include "Vscan_shell.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

// One xorshift generator per chain, so every chain gets its own sequence
static uint64_t next_bit(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state >> 63;
}

int main(int argc, char **argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s CYCLES CHAINS STREAM [+verilator+...]\n", argv[0]);
    return 2;
  }
  const long cycles = std::atol(argv[1]);
  const int chains = std::atoi(argv[2]);
  FILE *stream = std::fopen(argv[3], "w");
  if (cycles <= 0 || chains <= 0 || chains > 32 || !stream) {
    std::fprintf(stderr, "bench: bad arguments\n");
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto shell = std::make_unique<Vscan_shell>(context.get());
  std::vector<uint64_t> states(chains);
  for (int chain = 0; chain < chains; chain++) {
    states[chain] = 0x9e3779b97f4a7c15ULL * (chain + 1) + 0x2545f4914f6cdd1dULL;
  }
  const uint32_t mask = chains == 32 ? 0xffffffffu : (1u << chains) - 1;

  // SHIFT
  // Inputs change with both clocks low, scan_out is sampled before the rising edges, and
  // pclk rises after clk in every cycle, so a chain of N registers shows its input N cycles later.
  shell->scan_en = 1;
  shell->clk = 0;
  shell->pclk = 0;
  shell->scan_in = 0;
  shell->eval();
  for (long cycle = 0; cycle < cycles; cycle++) {
    uint32_t sent = 0;
    for (int chain = 0; chain < chains; chain++) {
      sent |= static_cast<uint32_t>(next_bit(states[chain])) << chain;
    }
    shell->scan_in = sent;
    shell->eval();
    const uint32_t seen = static_cast<uint32_t>(shell->scan_out) & mask;
    std::fprintf(stream, "%x %x\n", sent, seen);

    shell->clk = 1;
    shell->eval();
    shell->pclk = 1;
    shell->eval();
    shell->clk = 0;
    shell->eval();
    shell->pclk = 0;
    shell->eval();
  }

  shell->final();
  if (std::fclose(stream) != 0) {
    std::fprintf(stderr, "bench: cannot write the stream\n");
    return 1;
  }
  std::printf("bench: %ld cycles on %d chains\n", cycles, chains);
  return 0;
}
