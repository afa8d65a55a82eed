#include "Vteignmouth_hdr_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const char* name) {
    std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(name);
    if (!match || std::string(match).rfind(prefix, 0) != 0 || std::string(match).size() == prefix.size()) {
        std::fprintf(stderr, "activity: FAIL no %sVALUE\n", prefix.c_str());
        std::exit(2);
    }
    return std::string(match).substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vteignmouth_hdr_tb>(context.get());

    // WINDOW
    double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t from = std::llround(std::atof(plusarg(context.get(), "activity_from_ns").c_str()) * ticks_per_ns);
    uint64_t to = std::llround(std::atof(plusarg(context.get(), "activity_to_ns").c_str()) * ticks_per_ns);
    std::string saif_path = plusarg(context.get(), "activity_saif");
    if (to <= from) {
        std::fprintf(stderr, "activity: FAIL the window ends before it starts\n");
        return 2;
    }

    // The trace is stamped from the window's start, so that the file's
    // duration is the window itself and not the time since zero.
    VerilatedSaifC saif;
    bool opened = false;
    bool closed = false;
    while (!context->gotFinish()) {
        bench->eval();
        if (opened && !closed)
            saif.dump(context->time() - from);
        if (!bench->eventsPending())
            break;
        uint64_t next = bench->nextTimeSlot();
        if (!opened && next > from) {
            context->time(from);
            bench->trace(&saif, 99);
            saif.open(saif_path.c_str());
            saif.dump(0);
            opened = true;
            std::printf("activity: window opened at %.3f ns\n", from / ticks_per_ns);
        }
        if (opened && !closed && next > to) {
            saif.dump(to - from);
            saif.close();
            closed = true;
            std::printf("activity: window closed at %.3f ns, %.3f ns long\n", to / ticks_per_ns,
                        (to - from) / ticks_per_ns);
        }
        context->time(next);
    }
    bench->final();

    if (!closed) {
        std::fprintf(stderr, "activity: FAIL the run ended at %.3f ns, before the window closed\n",
                     context->time() / ticks_per_ns);
        return 2;
    }
    return 0;
}
