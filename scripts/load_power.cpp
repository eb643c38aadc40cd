// ============================================================================
// load_power.cpp
// Gate-level bench main with a windowed VCD
// ============================================================================

#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return "";
    return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "");

    // Dump window in ps
    const std::string file = plusarg(context.get(), "power_vcd");
    const uint64_t from = std::strtoull(plusarg(context.get(), "power_from_ps").c_str(), nullptr, 10);
    const uint64_t to = std::strtoull(plusarg(context.get(), "power_to_ps").c_str(), nullptr, 10);
    std::unique_ptr<VerilatedVcdC> trace;
    if (!file.empty()) {
        trace = std::make_unique<VerilatedVcdC>();
        top->trace(trace.get(), 99);
    }
    bool dumped = false;

    // Event loop
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (trace && !dumped && now >= from) {
            if (!trace->isOpen()) trace->open(file.c_str());
            if (now <= to) {
                trace->dump(now);
            } else {
                trace->close();
                dumped = true;
                VL_PRINTF("POWER window dumped to %llu ps\n", static_cast<unsigned long long>(to));
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (!context->gotFinish()) {
        VL_PRINTF("%%Error: no events left before $finish\n");
        return 1;
    }
    top->final();
    if (trace && trace->isOpen()) trace->close();
    return 0;
}
