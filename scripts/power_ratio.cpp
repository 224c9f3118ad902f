// Netlist simulation of one bench run, with a SAIF trace of the window given by
// +saif_from_ns=, +saif_to_ns= and +saif_file=.
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vlamoni_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg(VerilatedContext* context, const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    if (match.empty()) {
        std::fprintf(stderr, "power_ratio: +%s missing\n", name);
        std::exit(2);
    }
    return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vlamoni_tb>(context.get(), "TOP");

    // TRACE WINDOW
    // Simulation time is in ps (timescale 1ns/1ps).
    const uint64_t from_ps = static_cast<uint64_t>(plusarg(context.get(), "saif_from_ns=") * 1000.0);
    const uint64_t to_ps = static_cast<uint64_t>(plusarg(context.get(), "saif_to_ns=") * 1000.0);
    std::string file = context->commandArgsPlusMatch("saif_file=");
    if (file.empty() || to_ps <= from_ps) {
        std::fprintf(stderr, "power_ratio: +saif_file= missing or empty window\n");
        return 2;
    }
    file = file.substr(std::string("+saif_file=").size());

    VerilatedSaifC trace;
    bool open = false;
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!open && now >= from_ps) {
            top->trace(&trace, 99);
            trace.open(file.c_str());
            open = true;
            std::printf("power_ratio: trace opened at %.3f ns\n", now / 1000.0);
        }
        if (open && !closed) {
            trace.dump(now);
            if (now >= to_ps) {
                trace.close();
                closed = true;
                std::printf("power_ratio: trace closed at %.3f ns\n", now / 1000.0);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    if (!closed) {
        if (open) trace.close();
        std::printf("power_ratio: the run ended before the window did\n");
        return 3;
    }
    return 0;
}
