// ----------------------------------------------------------------------------
// tb_est.cpp : stream driver for the pim_est unit test
// ----------------------------------------------------------------------------

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

#include "Vpim_est.h"
#include "verilated.h"

// ----------------------------------------------------------------------------
// Case file
// ----------------------------------------------------------------------------

struct Request {
    int64_t index = -1;
    uint32_t start, delay, nominal, enable, word[3], offset3, offset5, lambda, branch;
};

struct Sample {
    uint32_t rx;
    uint64_t u[3];          // {re[17:0], im[17:0]}
};

static void fail(const char *what, int line) {
    fprintf(stderr, "tb_est: case line %d: %s\n", line, what);
    exit(3);
}

static void read_case(const char *path, std::vector<Request> &requests, std::vector<int64_t> &cancels,
                      std::map<int64_t, Sample> &stream, int64_t &first, int64_t &last) {
    FILE *file = fopen(path, "r");
    if (!file) {
        fprintf(stderr, "tb_est: cannot open %s\n", path);
        exit(3);
    }
    char line[512];
    int number = 0;
    first = last = -1;
    while (fgets(line, sizeof line, file)) {
        number++;
        if (line[0] == '#' || line[0] == '\n')
            continue;
        long long a, b;
        if (!strncmp(line, "request", 7)) {
            Request req;
            if (sscanf(line + 7, "%lld %u %u %u %u %x %x %x %x %x %x %u", &a, &req.start, &req.delay,
                       &req.nominal, &req.enable, &req.word[0], &req.word[1], &req.word[2], &req.offset3,
                       &req.offset5, &req.lambda, &req.branch) != 12)
                fail("request unparsed", number);
            req.index = a;
            requests.push_back(req);
        } else if (!strncmp(line, "cancel", 6)) {
            if (sscanf(line + 6, "%lld", &a) != 1)
                fail("cancel unparsed", number);
            cancels.push_back(a);
        } else if (!strncmp(line, "stream", 6)) {
            if (sscanf(line + 6, "%lld %lld", &a, &b) != 2)
                fail("stream unparsed", number);
            first = a;
            last = b;
        } else {
            Sample s;
            unsigned long long u0, u1, u2;
            if (sscanf(line, "%lld %x %llx %llx %llx", &a, &s.rx, &u0, &u1, &u2) != 5)
                fail("sample unparsed", number);
            s.u[0] = u0;
            s.u[1] = u1;
            s.u[2] = u2;
            stream[a] = s;
        }
    }
    fclose(file);
    if (requests.empty() || first < 0)
        fail("request or stream line missing", number);
}

// ----------------------------------------------------------------------------
// Pins
// ----------------------------------------------------------------------------

static void set_u(Vpim_est *dut, const uint64_t u[3]) {
    // 108 bits, term t at bits 36t+35:36t
    uint32_t words[4] = {0, 0, 0, 0};
    for (int t = 0; t < 3; t++)
        for (int bit = 0; bit < 36; bit++)
            if ((u[t] >> bit) & 1) {
                int at = 36 * t + bit;
                words[at / 32] |= 1u << (at % 32);
            }
    for (int w = 0; w < 4; w++)
        dut->u_data[w] = words[w];
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *case_path = nullptr;
    int u_lag = 6;
    long timeout_samples = 30000;
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "--case") && i + 1 < argc)
            case_path = argv[++i];
        else if (!strcmp(argv[i], "--u-lag") && i + 1 < argc)
            u_lag = atoi(argv[++i]);
        else if (!strcmp(argv[i], "--timeout") && i + 1 < argc)
            timeout_samples = atol(argv[++i]);
    }
    if (!case_path) {
        fprintf(stderr, "usage: tb_est --case FILE [--u-lag N] [--timeout SAMPLES]\n");
        return 3;
    }

    std::vector<Request> requests;
    std::vector<int64_t> cancels;
    std::map<int64_t, Sample> stream;
    int64_t first, last;
    read_case(case_path, requests, cancels, stream, first, last);

    auto dut = new Vpim_est;
    uint64_t cycles = 0;
    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
        cycles++;
    };

    // reset
    dut->clk = 0;
    dut->rst_n = 0;
    dut->eval();
    for (int i = 0; i < 4; i++)
        tick();
    dut->rst_n = 1;
    tick();

    // one result line per result; the run ends with the result of the last request
    const uint64_t zero_u[3] = {0, 0, 0};
    size_t issued = 0;
    uint64_t request_cycle = 0;
    bool done = false;

    for (int64_t n = first; !done && n <= last + timeout_samples; n++) {
        for (int phase = 0; phase < 8 && !done; phase++) {
            dut->req_valid = 0;
            dut->rx_strobe = 0;
            dut->u_strobe = 0;
            dut->cancel = 0;

            for (int64_t at : cancels)
                if (phase == 0 && n == at)
                    dut->cancel = 1;
            if (phase == 0 && issued < requests.size() && n == requests[issued].index) {
                const Request &req = requests[issued];
                if (!dut->req_ready) {
                    printf("FAIL request: estimator not ready at index %" PRId64 "\n", n);
                    return 1;
                }
                dut->req_valid = 1;
                dut->req_branch = req.branch & 3;
                dut->req_start = req.start;
                dut->req_delay = req.delay;
                dut->req_nominal = req.nominal;
                dut->req_enable = req.enable;
                dut->req_word = (uint64_t)(req.word[0] & 0x3FFFF) | ((uint64_t)(req.word[1] & 0x3FFFF) << 18)
                                | ((uint64_t)(req.word[2] & 0x3FFFF) << 36);
                dut->req_offset3 = req.offset3;
                dut->req_offset5 = req.offset5;
                dut->req_lambda = req.lambda;
                issued++;
                request_cycle = cycles;
            }
            if (n <= last && phase == 1) {
                auto it = stream.find(n);
                dut->rx_strobe = 1;
                dut->rx_index = (uint32_t)n;
                dut->rx_data = (it == stream.end()) ? 0 : it->second.rx;
            }
            if (n <= last && phase == 4 && n - u_lag >= first) {
                auto it = stream.find(n - u_lag);
                dut->u_strobe = 1;
                dut->u_index = (uint32_t)(n - u_lag);
                set_u(dut, it == stream.end() ? zero_u : it->second.u);
            }
            tick();
            if (issued > 0 && dut->res_valid) {
                printf("result refused=%d late=%d lock=%d delay=%u offset3=%u offset5=%u ramp3=%u ramp5=%u "
                       "lag=%u branch=%u start=%u\n",
                       dut->res_refused, dut->res_late, dut->res_lock, (unsigned)dut->res_delay,
                       (unsigned)dut->res_offset3, (unsigned)dut->res_offset5, (unsigned)dut->res_ramp3,
                       (unsigned)dut->res_ramp5, (unsigned)dut->res_lag,
                       (unsigned)dut->res_branch, (unsigned)dut->res_start);
                printf("timing request_index=%" PRId64 " result_index=%" PRId64 " cycles=%" PRIu64 "\n",
                       requests[issued - 1].index, n, cycles - request_cycle);
                done = (issued == requests.size());
            }
        }
    }

    if (!done) {
        printf("FAIL timeout: no result within %ld samples after the stream\n", timeout_samples);
        return 1;
    }
    delete dut;
    return 0;
}
