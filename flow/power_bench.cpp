// Workload activity harness
#include <memory>
#include <string>

#include "Vdemod_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  // take the activity file from +saif_file=PATH
  const char* match = context->commandArgsPlusMatch("saif_file=");
  std::string file = *match ? std::string(match).substr(std::string("+saif_file=").size()) : "";
  if (file.empty()) {
    VL_PRINTF("power: FAIL no +saif_file=PATH\n");
    return 2;
  }

  auto bench = std::make_unique<Vdemod_tb>(context.get(), "demod_tb");
  auto saif = std::make_unique<VerilatedSaifC>();
  bench->trace(saif.get(), 99);
  saif->open(file.c_str());

  // step from one time slot to the next until the bench finishes
  while (!context->gotFinish()) {
    bench->eval();
    saif->dump(context->time());
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }

  bench->final();
  saif->close();
  if (!context->gotFinish()) {
    VL_PRINTF("power: FAIL the bench stopped with no $finish\n");
    return 1;
  }
  return 0;
}
