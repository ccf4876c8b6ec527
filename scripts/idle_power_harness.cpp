// Workload run that writes the activity from time zero up to a cut
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbch_decoder_tb.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbch_decoder_tb> top{new Vbch_decoder_tb{context.get()}};

    // The SAIF is opened at time zero so that two cuts can be subtracted
    const std::string file = plusarg(context.get(), "saif");
    const std::string cut_text = plusarg(context.get(), "saif_cut_ps");
    const bool run_on = !plusarg(context.get(), "saif_run_on").empty();
    const uint64_t cut = cut_text.empty() ? 0 : std::strtoull(cut_text.c_str(), nullptr, 10);
    std::unique_ptr<VerilatedSaifC> saif;
    if (!file.empty()) {
        if (cut == 0) {
            std::fprintf(stderr, "saif: +saif_cut_ps is missing\n");
            return 2;
        }
        saif.reset(new VerilatedSaifC);
        top->trace(saif.get(), 99);
        saif->open(file.c_str());
    }

    // Events at the cut belong to the next window
    bool cut_done = false;
    while (!context->gotFinish()) {
        top->eval();
        if (saif && !cut_done) saif->dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (saif && !cut_done && next >= cut) {
            saif->dump(cut);
            saif->close();
            cut_done = true;
            std::printf("SAIF cut at %llu ps\n", static_cast<unsigned long long>(cut));
            if (!run_on) break;
        }
        context->time(next);
    }
    top->final();

    if (saif && !cut_done) {
        std::fprintf(stderr, "saif: the run ended at %llu ps, before the cut\n",
                     static_cast<unsigned long long>(context->time()));
        return 2;
    }
    return 0;
}
