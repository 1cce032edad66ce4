// Main of the workload gate simulation (built by scripts/workload_activity.py with Verilator --timing --trace)
//
// Runs the bench to its end, and writes a VCD of one scope for each window given on the command line:
//   +vcd_scope=hub_repeater_tt_tb.dut
//   +vcd_window0=FROM_NS,TO_NS,FILE  +vcd_window1=...   (in time order, up to ten)
// A window's file starts with the values at FROM_NS and ends with a time stamp at TO_NS, so that a reader takes
// the window's length from the file. Outside the windows nothing is written.

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vbench.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

namespace {

struct Window {
    uint64_t from;
    uint64_t to;
    std::string file;
};

std::string plusarg(const std::string& name) {
    const std::string found = Verilated::commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);  // "+name=" taken off
}

}  // namespace

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};

    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::string scope = plusarg("vcd_scope");
    if (scope.empty()) scope = "hub_repeater_tt_tb.dut";
    std::vector<Window> windows;
    for (int n = 0; n < 10; ++n) {
        const std::string value = plusarg("vcd_window" + std::to_string(n));
        if (value.empty()) break;
        const size_t first = value.find(','), second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "vcd_window%d: expected FROM_NS,TO_NS,FILE, got %s\n", n, value.c_str());
            return 2;
        }
        const double from = std::atof(value.substr(0, first).c_str());
        const double to = std::atof(value.substr(first + 1, second - first - 1).c_str());
        windows.push_back({static_cast<uint64_t>(std::llround(from * ticks_per_ns)),
                           static_cast<uint64_t>(std::llround(to * ticks_per_ns)), value.substr(second + 1)});
    }

    std::unique_ptr<VerilatedVcdC> vcd;
    size_t next = 0;  // the window that is open or comes next
    auto open = [&](uint64_t time) {
        vcd.reset(new VerilatedVcdC);
        top->trace(vcd.get(), 99);
        vcd->dumpvars(99, scope);
        vcd->open(windows[next].file.c_str());
        vcd->dump(time);
        std::printf("VCD window %zu opened at %.3f ns: %s\n", next, time / ticks_per_ns, windows[next].file.c_str());
    };
    auto close = [&]() {
        vcd->close();
        vcd.reset();
        if (FILE* file = std::fopen(windows[next].file.c_str(), "a")) {
            std::fprintf(file, "#%llu\n", static_cast<unsigned long long>(windows[next].to));
            std::fclose(file);
        }
        std::printf("VCD window %zu closed at %.3f ns\n", next, windows[next].to / ticks_per_ns);
        ++next;
    };

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (vcd) vcd->dump(now);
        if (vcd && windows[next].to <= now) close();
        if (!vcd && next < windows.size() && windows[next].from <= now && now < windows[next].to) open(now);
        if (!top->eventsPending()) break;
        const uint64_t later = top->nextTimeSlot();
        // The values after this time slot hold until the next one: a window that opens or closes in between
        // does so at its own time.
        if (vcd && windows[next].to < later) close();
        if (!vcd && next < windows.size() && now < windows[next].from && windows[next].from < later) {
            open(windows[next].from);
            if (windows[next].to < later) close();
        }
        context->time(later);
    }
    if (vcd) close();
    if (next < windows.size()) std::printf("VCD: %zu of %zu windows written\n", next, windows.size());
    top->final();
    return 0;
}
