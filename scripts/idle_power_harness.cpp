// ==========================================================================
// idle_power_harness.cpp : workload run with activity over set windows
// ==========================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "Vsmolyan_mps_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string name;
    uint64_t    start_ticks;
    uint64_t    end_ticks;
    std::string path;
    uint64_t    opened_at;
    bool        done;
};

// The simulator's activity file counts toggles from its opening but
// durations and time at zero from time 0, so both are taken back to the
// opening here. A net whose states do not add up to the window is an
// error rather than a silent bias.
static bool rebase_saif(const std::string& path, uint64_t opened_at) {
    std::ifstream input(path);
    if (!input) {
        std::fprintf(stderr, "harness: cannot read %s\n", path.c_str());
        return false;
    }
    std::string rebased = path + ".rebased";
    std::ofstream output(rebased);
    std::string line;
    while (std::getline(input, line)) {
        for (const char* key : {"(DURATION ", "(T0 "}) {
            size_t position = line.find(key);
            if (position == std::string::npos) {
                continue;
            }
            size_t   first = position + std::string(key).size();
            size_t   last  = line.find(')', first);
            uint64_t value = std::strtoull(line.substr(first, last - first).c_str(), nullptr, 10);
            if (value < opened_at) {
                std::fprintf(stderr, "harness: %s holds %s%llu) below the opening at %llu\n", path.c_str(), key,
                             (unsigned long long)value, (unsigned long long)opened_at);
                return false;
            }
            line.replace(first, last - first, std::to_string(value - opened_at));
        }
        output << line << '\n';
    }
    output.close();
    return std::rename(rebased.c_str(), path.c_str()) == 0;
}

static bool parse_window(VerilatedContext& context, const char* key, Window& window, double ticks_per_ns) {
    std::string match = context.commandArgsPlusMatch(key);
    if (match.empty()) {
        return false;
    }
    double start_ns = 0.0;
    double end_ns   = 0.0;
    char   path[4096];
    std::string format = std::string("+") + key + "%lf:%lf:%4095s";
    if (std::sscanf(match.c_str(), format.c_str(), &start_ns, &end_ns, path) != 3 || end_ns <= start_ns) {
        std::fprintf(stderr, "harness: %s is not START_NS:END_NS:FILE\n", match.c_str());
        std::exit(2);
    }
    window.name        = key;
    window.start_ticks = (uint64_t)(start_ns * ticks_per_ns + 0.5);
    window.end_ticks   = (uint64_t)(end_ns * ticks_per_ns + 0.5);
    window.path        = path;
    window.opened_at   = 0;
    window.done        = false;
    return true;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vsmolyan_mps_tb>(context.get());

    // Windows in simulation ticks
    double ticks_per_ns = 1.0;
    for (int exponent = context->timeprecision(); exponent < -9; exponent++) {
        ticks_per_ns *= 10.0;
    }
    std::vector<Window> windows;
    for (const char* key : {"load_window=", "idle_window="}) {
        Window window;
        if (parse_window(*context, key, window, ticks_per_ns)) {
            windows.push_back(window);
        }
    }

    // Run, one activity file open at a time
    std::unique_ptr<VerilatedSaifC> saif;
    Window*                         current = nullptr;
    bool                            failed  = false;
    while (!context->gotFinish()) {
        uint64_t now = context->time();
        if (!current) {
            for (Window& window : windows) {
                if (!window.done && now >= window.start_ticks) {
                    saif = std::make_unique<VerilatedSaifC>();
                    top->trace(saif.get(), 99);
                    saif->open(window.path.c_str());
                    window.opened_at = now;
                    current          = &window;
                    std::printf("harness: %s opened at %llu ticks\n", window.name.c_str(), (unsigned long long)now);
                    break;
                }
            }
        }
        top->eval();
        if (current) {
            saif->dump(now);
            if (now >= current->end_ticks) {
                saif->close();
                saif.reset();
                std::printf("harness: %s closed at %llu ticks\n", current->name.c_str(), (unsigned long long)now);
                failed |= !rebase_saif(current->path, current->opened_at);
                current->done = true;
                current       = nullptr;
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Every window must have closed inside the run
    for (const Window& window : windows) {
        if (!window.done) {
            std::fprintf(stderr, "harness: %s never closed before the run ended\n", window.name.c_str());
            failed = true;
        }
    }
    return failed ? 1 : 0;
}
