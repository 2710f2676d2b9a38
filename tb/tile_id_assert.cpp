// Drives one tile with its index held (good) or changed out of reset (bad),
// and every other input at 0. The tile's RTL asserts that tile_id_q equals its
// pins at every edge out of reset; a failed assertion stops the model with an
// error, so the good run must reach its end and the bad one must not.
#include <cstdio>
#include <cstring>
#include "Vicn_tile.h"
#include "verilated.h"

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const bool bad = argc > 1 && std::strcmp(argv[1], "bad") == 0;
  Vicn_tile* tile = new Vicn_tile;
  tile->tile_id = 3;
  tile->rst_n = 0;
  for (int cycle = 0; cycle < 64; cycle++) {
    if (cycle == 8) tile->rst_n = 1;
    if (bad && cycle == 40) tile->tile_id = 5;
    tile->clk = 0;
    tile->eval();
    tile->clk = 1;
    tile->eval();
  }
  tile->final();
  delete tile;
  std::printf("64 cycles without a failed assertion\n");
  return 0;
}
