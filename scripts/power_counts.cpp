#include "Vpower_top.h"
#include "verilated.h"

#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

// one toggle at most per net and time step: the value is read after the step has settled
struct Counts {
    std::vector<uint64_t> toggles, high;
};

static std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vpower_top> top{new Vpower_top{context.get()}};
    const std::string out = plusarg("power_counts");
    if (out.empty()) {
        fprintf(stderr, "power_counts: FAIL no +power_counts=FILE\n");
        return 1;
    }

    int scale_exponent = context->timeprecision() + 12;
    uint64_t to_ps = 1;
    for (; scale_exponent > 0; scale_exponent--) to_ps *= 10;
    if (scale_exponent < 0) {
        fprintf(stderr, "power_counts: FAIL time precision below 1 ps\n");
        return 1;
    }

    const size_t words = sizeof(top->nets) / sizeof(top->nets[0]);
    const size_t word_bits = sizeof(top->nets[0]) * 8;
    const size_t bits = std::stoul("0" + plusarg("power_nets"));
    if (!bits || bits > words * word_bits) {
        fprintf(stderr, "power_counts: FAIL +power_nets=N must give the probe's width\n");
        return 1;
    }
    std::vector<uint32_t> previous(words, 0);
    std::vector<uint64_t> since(words * word_bits, 0);
    Counts now{std::vector<uint64_t>(words * word_bits, 0), std::vector<uint64_t>(words * word_bits, 0)};
    Counts loaded = now, searched = now;
    uint64_t loaded_ps = 0, search_ps = 0;
    bool searched_seen = false, first = true;
    int ring_write = 0, frozen = 0, searching = 0;
    std::vector<std::string> edges;
    char line[128];

    auto checkpoint = [&](Counts& into, uint64_t at) {
        into.toggles = now.toggles;
        into.high = now.high;
        for (size_t w = 0; w < words; w++)
            for (uint32_t level = previous[w]; level; level &= level - 1) {
                const size_t b = w * word_bits + __builtin_ctz(level);
                into.high[b] += at - since[b];
            }
    };

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t at = context->time() * to_ps;
        for (size_t w = 0; w < words; w++) {
            const uint32_t value = top->nets[w];
            uint32_t changed = value ^ previous[w];
            if (!changed) continue;
            for (; changed; changed &= changed - 1) {
                const int bit = __builtin_ctz(changed);
                const size_t b = w * word_bits + bit;
                if (!first) now.toggles[b]++;
                if (previous[w] >> bit & 1) now.high[b] += at - since[b];
                since[b] = at;
            }
            previous[w] = value;
        }
        first = false;

        if (top->ring_write != ring_write) {
            ring_write = top->ring_write;
            if (!ring_write) {
                checkpoint(loaded, at);
                loaded_ps = at;
            }
        }
        if (top->frozen != frozen) {
            frozen = top->frozen;
            snprintf(line, sizeof line, "edge frozen %d %" PRIu64, frozen, at);
            edges.push_back(line);
        }
        if (top->searching != searching) {
            searching = top->searching;
            snprintf(line, sizeof line, "edge searching %d %" PRIu64, searching, at);
            edges.push_back(line);
            if (searching && !searched_seen) {
                checkpoint(searched, at);
                search_ps = at;
                searched_seen = true;
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    const uint64_t end_ps = context->time() * to_ps;
    Counts last = now;
    checkpoint(last, end_ps);
    FILE* file = fopen(out.c_str(), "w");
    if (!file) {
        fprintf(stderr, "power_counts: FAIL cannot write %s\n", out.c_str());
        return 1;
    }
    fprintf(file, "end %" PRIu64 "\n", end_ps);
    if (loaded_ps) fprintf(file, "mark tables_loaded %" PRIu64 "\n", loaded_ps);
    if (searched_seen) fprintf(file, "mark search_start %" PRIu64 "\n", search_ps);
    for (const std::string& edge : edges) fprintf(file, "%s\n", edge.c_str());
    for (size_t b = 0; b < bits; b++)
        fprintf(file, "net %zu %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 " %" PRIu64 "\n", b,
                loaded.toggles[b], loaded.high[b], searched.toggles[b], searched.high[b], last.toggles[b],
                last.high[b]);
    fclose(file);
    printf("power_counts: %zu nets, end %.3f ns\n", bits, end_ps / 1e3);
    return 0;
}
