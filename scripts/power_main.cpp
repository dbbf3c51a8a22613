// ----------------------------------------------------------------------------
// power_main.cpp    Netlist bench loop with toggle counts per instance
// ----------------------------------------------------------------------------

#include "Vpower.h"
#include "verilated.h"
#include "verilated_cov.h"

#include <memory>

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // Counts are kept for each cell instance. By default they are summed over
    // every instance of a cell, which leaves nothing to annotate.
    context->coveragep()->forcePerInstance(true);

    const std::unique_ptr<Vpower> top{new Vpower{context.get(), ""}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

    context->coveragep()->write();
    return 0;
}
