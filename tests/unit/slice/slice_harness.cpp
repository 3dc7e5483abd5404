#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vspmv_slice.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#ifndef SLICE_ROWS
#define SLICE_ROWS 4
#endif

namespace {

const int RES_CREDITS = 2;
const uint64_t CYCLE_LIMIT = 200000;

struct Command {
    std::string kind;
    int first = 0;
    int second = 0;
    int third = 0;
    std::vector<uint32_t> words;
};

struct Result {
    int row = 0;
    uint32_t data[4] = {0, 0, 0, 0};
};

// hex text, most significant digit first, into little-endian 32-bit words
std::vector<uint32_t> parse_hex(const std::string& text, int words) {
    std::vector<uint32_t> out(words, 0);
    int bit = 0;
    for (int i = static_cast<int>(text.size()) - 1; i >= 0 && bit < 32 * words; i--, bit += 4) {
        char c = text[i];
        uint32_t digit = (c >= '0' && c <= '9') ? c - '0' : (c | 0x20) - 'a' + 10;
        out[bit / 32] |= digit << (bit % 32);
    }
    return out;
}

std::string format_result(int row, const uint32_t* data) {
    char text[64];
    std::snprintf(text, sizeof(text), "%02x %08x%08x%08x%08x", row, data[3], data[2], data[1], data[0]);
    return text;
}

// column register of the top on the result side, returning a credit as each entry leaves
class Sink {
public:
    std::string mode = "always";
    uint64_t hold_start = 0;
    uint64_t hold_length = 0;
    int percent = 100;
    std::mt19937 random{1};
    std::deque<Result> held;
    std::vector<Result> received;
    bool overflow = false;

    bool ready(uint64_t cycle) {
        if (mode == "hold")
            return cycle < hold_start || cycle >= hold_start + hold_length;
        if (mode == "random")
            return static_cast<int>(random() % 100) < percent;
        return true;
    }
};

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::fprintf(stderr, "usage: %s CASE_FILE [VCD_FILE]\n", argv[0]);
        return 2;
    }

    std::ifstream file(argv[1]);
    if (!file) {
        std::fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }

    // case file
    std::deque<Command> commands;
    std::vector<Result> expected;
    Sink sink;
    double max_cycles_per_block = 0.0;
    int max_bubbles = -1;
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream fields(line);
        std::string kind;
        if (!(fields >> kind) || kind[0] == '#')
            continue;
        if (kind == "load") {
            Command command;
            std::string data;
            command.kind = kind;
            fields >> command.first >> command.second >> data;
            command.words = parse_hex(data, 8);
            commands.push_back(command);
        } else if (kind == "job") {
            Command command;
            command.kind = kind;
            fields >> command.first >> command.second >> command.third;
            commands.push_back(command);
        } else if (kind == "idle") {
            Command command;
            command.kind = kind;
            fields >> command.first;
            commands.push_back(command);
        } else if (kind == "expect") {
            Result result;
            std::string data;
            fields >> result.row >> data;
            std::vector<uint32_t> words = parse_hex(data, 4);
            for (int i = 0; i < 4; i++)
                result.data[i] = words[i];
            expected.push_back(result);
        } else if (kind == "sink") {
            fields >> sink.mode;
            if (sink.mode == "hold")
                fields >> sink.hold_start >> sink.hold_length;
            else if (sink.mode == "random") {
                unsigned seed = 1;
                fields >> sink.percent >> seed;
                sink.random.seed(seed);
            }
        } else if (kind == "max_cycles_per_block") {
            fields >> max_cycles_per_block;
        } else if (kind == "max_bubbles") {
            fields >> max_bubbles;
        } else {
            std::fprintf(stderr, "unknown line: %s\n", line.c_str());
            return 2;
        }
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto slice = std::make_unique<Vspmv_slice>(context.get());

    slice->clk = 0;
    slice->rst_n = 0;
    slice->test_mode = 0;
    slice->scan_en = 0;
    slice->scan_in = 0;
    slice->ld_valid = 0;
    slice->job_start = 0;
    slice->res_credit = 0;
    slice->bist_en = 0;
    slice->bist_clear = 0;
    slice->bist_ce = 0;
    slice->bist_we = 0;
    slice->bist_addr = 0;
    slice->bist_data = 0;
    slice->eval();

#if VM_TRACE
    VerilatedVcdC trace;
    bool tracing = argc > 2;
    if (tracing) {
        context->traceEverOn(true);
        slice->trace(&trace, 99);
        trace.open(argv[2]);
    }
#endif

    // dispatcher records, the x buffer of every running or pending job
    std::deque<int> jobs;
    uint64_t cycle = 0;
    uint64_t idle_until = 0;
    uint64_t first_retire = 0;
    uint64_t last_retire = 0;
    uint64_t rows_retired = 0;
    uint64_t busy_cycles = 0;
    int jobs_done = 0;
    int jobs_started = 0;
    bool credit_next = false;
    bool failed = false;

    for (; cycle < CYCLE_LIMIT; cycle++) {
        // rst_n is released for the edge at cycle 5, and the slice's own copy of it one edge later,
        // so the first edge at which inputs are taken is cycle 6
        bool in_reset = cycle < 5;
        bool accepting = cycle >= 6;

        // drive the inputs for this edge
        slice->rst_n = in_reset ? 0 : 1;
        slice->ld_valid = 0;
        slice->job_start = 0;
        slice->res_credit = credit_next ? 1 : 0;
        credit_next = false;

        if (accepting && cycle >= idle_until && !commands.empty()) {
            Command& command = commands.front();
            if (command.kind == "idle") {
                idle_until = cycle + command.first;
                commands.pop_front();
            } else if (command.kind == "job") {
                if (jobs.size() < 2) {
                    slice->job_start = 1;
                    slice->job_first = command.first;
                    slice->job_count = command.second;
                    slice->job_xbuf = command.third;
                    jobs.push_back(command.third);
                    jobs_started++;
                    commands.pop_front();
                }
            } else {
                int kind = command.first;
                bool blocked = false;
                if (kind < 2)
                    blocked = !jobs.empty();
                else
                    for (int buffer : jobs)
                        blocked |= (buffer == kind - 2);
                if (!blocked) {
                    slice->ld_valid = 1;
                    slice->ld_kind = kind;
                    slice->ld_addr = command.second;
                    for (int i = 0; i < 8; i++)
                        slice->ld_data[i] = command.words[i];
                    commands.pop_front();
                }
            }
        }

        slice->clk = 1;
        slice->eval();
#if VM_TRACE
        if (tracing)
            trace.dump(10 * cycle + 5);
#endif
        if (context->gotFinish()) {
            std::printf("FAIL stopped at cycle %llu\n", static_cast<unsigned long long>(cycle));
            return 1;
        }

        // observe the registered outputs, which have no known value until the reset reaches them
        bool observing = !in_reset;

        if (observing && slice->job_done) {
            if (jobs.empty()) {
                std::printf("FAIL job_done with no job at cycle %llu\n", static_cast<unsigned long long>(cycle));
                failed = true;
            } else {
                jobs.pop_front();
                jobs_done++;
            }
        }

        if (observing && slice->job_retire) {
            if (rows_retired == 0)
                first_retire = cycle;
            last_retire = cycle;
            rows_retired += slice->job_retire;
            busy_cycles++;
            if (slice->job_retire > SLICE_ROWS) {
                std::printf("FAIL job_retire %d above ROWS\n", slice->job_retire);
                failed = true;
            }
        }

        if (observing && slice->res_valid) {
            Result result;
            result.row = slice->res_row;
            for (int i = 0; i < 4; i++)
                result.data[i] = slice->res_data[i];
            if (sink.held.size() >= RES_CREDITS)
                sink.overflow = true;
            sink.held.push_back(result);
        }

        if (!sink.held.empty() && sink.ready(cycle)) {
            sink.received.push_back(sink.held.front());
            sink.held.pop_front();
            credit_next = true;
        }

        slice->clk = 0;
        slice->eval();
#if VM_TRACE
        if (tracing)
            trace.dump(10 * cycle + 10);
#endif

        bool drained = commands.empty() && jobs.empty() && sink.held.empty();
        if (drained && sink.received.size() >= expected.size() && cycle > last_retire + 60)
            break;
    }

    // results
    if (sink.overflow) {
        std::printf("FAIL result sent without a credit\n");
        failed = true;
    }
    if (cycle >= CYCLE_LIMIT) {
        std::printf("FAIL timeout, %zu commands left, %zu jobs open\n", commands.size(), jobs.size());
        failed = true;
    }
    size_t compared = std::min(expected.size(), sink.received.size());
    int mismatches = 0;
    for (size_t i = 0; i < compared; i++) {
        const Result& want = expected[i];
        const Result& got = sink.received[i];
        bool same = want.row == got.row;
        for (int j = 0; j < 4; j++)
            same &= want.data[j] == got.data[j];
        if (!same && mismatches++ < 10)
            std::printf("FAIL result %zu: got %s expected %s\n", i, format_result(got.row, got.data).c_str(),
                        format_result(want.row, want.data).c_str());
    }
    if (mismatches)
        failed = true;
    if (sink.received.size() != expected.size()) {
        std::printf("FAIL %zu results, expected %zu\n", sink.received.size(), expected.size());
        failed = true;
    }

    // throughput
    double blocks = rows_retired / 4.0;
    uint64_t window = rows_retired ? last_retire - first_retire + 1 : 0;
    double cycles_per_block = blocks > 0 ? window / blocks : 0.0;
    long bubbles = static_cast<long>(window) - static_cast<long>(busy_cycles);
    std::printf("rows %d jobs %d blocks %.2f results %zu\n", SLICE_ROWS, jobs_done, blocks, sink.received.size());
    std::printf("FIGURE cycles_per_block %.4f\n", cycles_per_block);
    std::printf("FIGURE idle_cycles_inside_window %ld\n", bubbles);

    // ROWS block rows retire per cycle, so the window is rounded up to whole cycles
    double allowed = std::ceil(max_cycles_per_block * rows_retired / SLICE_ROWS - 1e-9);
    if (max_cycles_per_block > 0.0 && window > allowed) {
        std::printf("FAIL %llu cycles for %.2f blocks, at most %.0f allowed\n",
                    static_cast<unsigned long long>(window), blocks, allowed);
        failed = true;
    }
    if (max_bubbles >= 0 && SLICE_ROWS == 4 && bubbles > max_bubbles) {
        std::printf("FAIL %ld idle cycles inside the retirement window, at most %d allowed\n", bubbles, max_bubbles);
        failed = true;
    }
    if (jobs_done != jobs_started) {
        std::printf("FAIL %d jobs started, %d done\n", jobs_started, jobs_done);
        failed = true;
    }

    slice->final();
#if VM_TRACE
    if (tracing)
        trace.close();
#endif
    std::printf("%s\n", failed ? "FAIL" : "PASS");
    return failed ? 1 : 0;
}
