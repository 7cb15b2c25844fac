#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vsorata_upsr_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// plusarg value as a number, or the fallback
static double plusarg(VerilatedContext& context, const std::string& name, double fallback) {
    const std::string match = context.commandArgsPlusMatch(name.c_str());
    const std::string prefix = "+" + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) {
        return fallback;
    }
    return std::atof(match.c_str() + prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vsorata_upsr_tb>(context.get(), "");

    // activity window in ns, written as SAIF
    // Times are given to the trace from the window's start, so that its
    // duration and each net's time at zero cover the window alone.
    const std::string file_match = context->commandArgsPlusMatch("activity_file");
    const std::string file_prefix = "+activity_file=";
    const std::string saif_file = file_match.compare(0, file_prefix.size(), file_prefix) == 0 ? file_match.substr(file_prefix.size()) : "";
    const double from_ns = plusarg(*context, "activity_from_ns", -1.0);
    const double to_ns = plusarg(*context, "activity_to_ns", -1.0);
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(from_ns * ticks_per_ns);
    const uint64_t to = static_cast<uint64_t>(to_ns * ticks_per_ns);
    std::unique_ptr<VerilatedSaifC> saif;
    bool tracing = false;
    bool traced = false;

    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (!saif_file.empty() && !tracing && !traced && now >= from) {
            saif = std::make_unique<VerilatedSaifC>();
            bench->trace(saif.get(), 99);
            saif->open(saif_file.c_str());
            tracing = true;
        }
        if (tracing && now >= to) {
            saif->dump(to - from);
            saif->close();
            tracing = false;
            traced = true;
        }
        bench->eval();
        if (tracing) {
            saif->dump(now - from);
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    // A window that outlasts the run is written to the end, and reported.
    if (tracing) {
        saif->close();
        std::printf("ACTIVITY window cut short at %.0f ns\n", context->time() / ticks_per_ns);
        traced = true;
    }
    bench->final();
    std::printf("ACTIVITY end %.0f ns\n", context->time() / ticks_per_ns);
    if (!saif_file.empty() && !traced) {
        std::printf("ACTIVITY window never reached\n");
        return 1;
    }
    return 0;
}
