// ============================================================================
// power_main.cpp  -  testbench driver with a windowed SAIF trace
// ============================================================================
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg_ns(VerilatedContext& context, const char* name, double fallback) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string found = context.commandArgsPlusMatch(prefix.c_str() + 1);
    return found.empty() ? fallback : std::atof(found.c_str() + prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // Trace window
    // Times are in the bench's 1 ps precision. The trace is attached before
    // the first evaluation and opened only inside the window. Its times count
    // from the window's start, so that the SAIF duration is the window's. A
    // bit that is high when the window opens counts one toggle there.
    const std::string saif_file = context->commandArgsPlusMatch("saif_file=");
    const double from_ps = plusarg_ns(*context, "saif_from_ns", -1.0) * 1e3;
    const double to_ps = plusarg_ns(*context, "saif_to_ns", -1.0) * 1e3;
    auto saif = std::make_unique<VerilatedSaifC>();
    top->trace(saif.get(), 99);
    bool opened = false;
    bool closed = saif_file.empty() || from_ps < 0 || to_ps <= from_ps;

    while (!context->gotFinish()) {
        top->eval();
        const double now = static_cast<double>(context->time());
        if (!closed && !opened && now >= from_ps) {
            saif->open(saif_file.substr(std::string{"+saif_file="}.size()).c_str());
            opened = true;
        }
        if (opened && !closed) {
            const uint64_t start = static_cast<uint64_t>(from_ps);
            saif->dump(context->time() > start ? context->time() - start : 0);
            if (now >= to_ps) {
                saif->close();
                closed = true;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (opened && !closed) saif->close();
    top->final();
    return 0;
}
