#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include MODEL_HEADER

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

// One activity file runs from time zero to the window's start, and a second one opens at the start and closes at the
// window's end. A file counts a first transition for every bit that is 1 at its first dump, so the first file's count
// of transitions, which began with every bit at 0, gives the value of each bit at the start of the window.
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto model = std::make_unique<MODEL_CLASS>(context.get());

    const std::string from_text = plusarg(context.get(), "saif_from_ns");
    const std::string to_text = plusarg(context.get(), "saif_to_ns");
    const std::string prefix = plusarg(context.get(), "saif_prefix");
    const bool tracing = !from_text.empty() && !to_text.empty() && !prefix.empty();
    const double ticks_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t from_ticks = tracing ? static_cast<uint64_t>(std::atof(from_text.c_str()) * ticks_per_ns) : 0;
    const uint64_t to_ticks = tracing ? static_cast<uint64_t>(std::atof(to_text.c_str()) * ticks_per_ns) : 0;

    auto before = std::make_unique<VerilatedSaifC>();
    auto window = std::make_unique<VerilatedSaifC>();
    bool window_done = !tracing;
    uint64_t last_dump = UINT64_MAX;
    if (tracing) {
        model->trace(before.get(), 99);
        model->trace(window.get(), 99);
        before->open((prefix + ".before.saif").c_str());
    }

    // the files change over at exact times, also between two events of the simulation
    auto reach = [&](uint64_t time) {
        if (before->isOpen() && time >= from_ticks) {
            context->time(from_ticks);
            if (last_dump != from_ticks) before->dump(from_ticks);
            before->close();
            window->open((prefix + ".window.saif").c_str());
            window->dump(from_ticks);
        }
        if (window->isOpen() && time >= to_ticks) {
            context->time(to_ticks);
            if (last_dump != to_ticks) window->dump(to_ticks);
            window->close();
            window_done = true;
        }
    };

    while (!context->gotFinish()) {
        model->eval();
        const uint64_t now = context->time();
        if (before->isOpen()) before->dump(now);
        if (window->isOpen()) window->dump(now);
        last_dump = now;
        reach(now);
        if (!model->eventsPending()) break;
        const uint64_t next = model->nextTimeSlot();
        if (!window_done) {
            reach(next - 1);
        }
        context->time(next);
    }
    if (!window_done) {
        VL_PRINTF("SAIF the run ended before the window closed\n");
        return 2;
    }
    model->final();
    return 0;
}
