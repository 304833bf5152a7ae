// Windowed switching activity

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vspinette_mer_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {

struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
    std::unique_ptr<VerilatedSaifC> probe;
    std::unique_ptr<VerilatedSaifC> trace;
};

// Read +window=NAME:START_NS:END_NS arguments
std::vector<Window> readWindows(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string prefix = "+window=";
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument.compare(0, prefix.size(), prefix) != 0) continue;
        const std::string value = argument.substr(prefix.size());
        const size_t first = value.find(':');
        const size_t second = value.find(':', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power_trace: cannot read %s\n", argument.c_str());
            std::exit(2);
        }
        Window window;
        window.name = value.substr(0, first);
        window.start = std::strtoull(value.substr(first + 1, second - first - 1).c_str(), nullptr, 10) * 1000;
        window.end = std::strtoull(value.substr(second + 1).c_str(), nullptr, 10) * 1000;
        windows.push_back(std::move(window));
    }
    return windows;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vspinette_mer_tb>(context.get(), "");
    std::vector<Window> windows = readWindows(argc, argv);
    std::string folder = ".";
    if (const char* value = std::getenv("POWER_TRACE_DIR")) folder = value;

    // Open and close traces at the window edges, which fall between events.
    // Each SAIF counts from time zero and takes a bit that is high when it opens as one toggle,
    // so a probe opened and closed at the start records those bits for the reader to subtract.
    auto edges = [&](uint64_t limit) {
        for (Window& window : windows) {
            if (!window.trace && window.start <= limit && !window.probe) {
                context->time(window.start);
                window.probe = std::make_unique<VerilatedSaifC>();
                top->trace(window.probe.get(), 99);
                window.probe->open((folder + "/" + window.name + ".probe.saif").c_str());
                window.probe->dump(window.start);
                window.probe->close();
                window.trace = std::make_unique<VerilatedSaifC>();
                top->trace(window.trace.get(), 99);
                window.trace->open((folder + "/" + window.name + ".saif").c_str());
                window.trace->dump(window.start);
                std::printf("power_trace: %s window opened at %llu ns\n", window.name.c_str(),
                            static_cast<unsigned long long>(window.start / 1000));
                std::fflush(stdout);
            }
            if (window.trace && window.trace->isOpen() && window.end <= limit) {
                context->time(window.end);
                window.trace->dump(window.end);
                window.trace->close();
                std::printf("power_trace: %s window closed at %llu ns\n", window.name.c_str(),
                            static_cast<unsigned long long>(window.end / 1000));
                std::fflush(stdout);
            }
        }
    };

    while (!context->gotFinish()) {
        top->eval();
        for (Window& window : windows) {
            if (window.trace && window.trace->isOpen()) window.trace->dump(context->time());
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        edges(next);
        context->time(next);
    }
    top->final();

    // A window that the run never reached is left unwritten
    int missing = 0;
    for (Window& window : windows) {
        if (!window.trace || window.trace->isOpen()) {
            std::printf("power_trace: %s window not completed\n", window.name.c_str());
            if (window.trace) window.trace->close();
            ++missing;
        }
    }
    return missing ? 3 : 0;
}
