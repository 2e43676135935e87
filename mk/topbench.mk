TOP_DESIGN        := designs/xattn_top.json
TOPBENCH_DIR      := build/topbench
TOPBENCH_SV       := tb/xattn_top_tb.sv
TOPBENCH_MODELS   := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv
TOPBENCH_CASES    := $(addprefix tests/cases/top_,tables.hex rows.hex queries.hex results.hex)
TOPBENCH_PERIOD   := 1.111
TOPBENCH_TIMEOUT  := 120

# One simulation thread, four compile jobs.
TOPBENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --threads 1 \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

TOP_RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOPBENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(TOP_DESIGN)"))["bench"]["top"])')

.PHONY: topbench-cases topbench-cases-check topbench-lint topbench-build topbench

# CASES
topbench-cases:
	python3 model/gen_top_cases.py

topbench-cases-check:
	python3 model/gen_top_cases.py --check

# BENCH
topbench-lint:
	mkdir -p $(TOPBENCH_DIR)
	verilator --lint-only --timing --timescale 1ns/1ps -Wall -Wno-fatal --top-module xattn_top_tb \
	    $(TOP_RTL_FILES) $(TOPBENCH_MODELS) $(TOPBENCH_SV) > $(TOPBENCH_DIR)/lint.log 2>&1 \
	    || { grep '%Error' $(TOPBENCH_DIR)/lint.log | head -n 20; echo "top bench: lint failed"; exit 1; }

topbench-build:
	mkdir -p $(TOPBENCH_DIR)
	$(TOPBENCH_VERILATOR) --top-module $(TOPBENCH_TOP) --Mdir $(TOPBENCH_DIR)/obj -o bench \
	    $(TOP_RTL_FILES) $(TOPBENCH_MODELS) $(TOPBENCH_SV) > $(TOPBENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(TOPBENCH_DIR)/build.log; echo "top bench: Verilator build failed"; exit 1; }

# Every run of the bench key, as sign-off gives it. A run passes when its last
# line, Verilator's own lines aside, is BENCH PASS.
topbench: topbench-cases-check topbench-build
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]]' \
	    > $(TOPBENCH_DIR)/runs.txt
	test -s $(TOPBENCH_DIR)/runs.txt
	status=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    log=$(TOPBENCH_DIR)/run$$number.log; \
	    start=$$(date +%s.%N); \
	    timeout $(TOPBENCH_TIMEOUT) $(TOPBENCH_DIR)/obj/bench $$plusargs +period_ns=$(TOPBENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf '%-36s %6.1f s  %s\n' "$$plusargs" "$$seconds" "$$last"; \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	    if [ "$$last" != "BENCH PASS" ]; then status=1; grep -m 12 'BENCH FAIL' $$log; fi; \
	done < $(TOPBENCH_DIR)/runs.txt; \
	exit $$status

# MUTANT PROBE
# One-line faults that the sign-off draw does not hold, each run through the
# whole bench key on a copy of the RTL; each must be caught by some run. The
# broken variant runs the same list with the bench of 658b6f1, which had no
# test for either listed fault, and must fail with both surviving.
TOP_MUTANT_LIST    := tests/cases/top_port_mutants.tsv
TOP_MUTANT_DIR     := $(TOPBENCH_DIR)/mutants
TOP_MUTANT_PROBE    = python3 scripts/mutant_probe.py --design $(TOP_DESIGN) --list $(TOP_MUTANT_LIST) \
                      --models $(TOPBENCH_MODELS) --verilator '$(TOPBENCH_VERILATOR)' \
                      --period-ns $(TOPBENCH_PERIOD) --timeout $(TOPBENCH_TIMEOUT)
TOP_MUTANT_OLD_BENCH := 658b6f1

.PHONY: top-mutant-probe top-mutant-probe-broken
top-mutant-probe: topbench
	$(TOP_MUTANT_PROBE) --bench $(TOPBENCH_SV) --work $(TOP_MUTANT_DIR)

top-mutant-probe-broken:
	mkdir -p $(TOP_MUTANT_DIR)/broken
	git show $(TOP_MUTANT_OLD_BENCH):$(TOPBENCH_SV) > $(TOP_MUTANT_DIR)/broken/xattn_top_tb.sv
	if $(TOP_MUTANT_PROBE) --bench $(TOP_MUTANT_DIR)/broken/xattn_top_tb.sv --work $(TOP_MUTANT_DIR)/broken \
	    > $(TOP_MUTANT_DIR)/broken/probe.log 2>&1; then \
	    cat $(TOP_MUTANT_DIR)/broken/probe.log; echo "mutant probe: the old bench caught every fault"; exit 1; fi
	cat $(TOP_MUTANT_DIR)/broken/probe.log
	test "$$(grep -c '^SURVIVED' $(TOP_MUTANT_DIR)/broken/probe.log)" = 2

# ACTIVITY
# The workload run once more, for the power report, with Verilator's SAIF
# writer. The bench itself never writes a file, so a wrapper of its own,
# written here, holds the dump. The window opens at the run's first START, or
# ACTIVITY_DELAY cycles later, and closes with the run, because Verilator
# ignores $dumpoff. Its SAIF writer also counts DURATION and T0 from time
# zero, so both are rewritten from the window start that the wrapper prints.
ACTIVITY_DIR     := build/power
ACTIVITY_SAIF    := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_DELAY   ?= 0
ACTIVITY_TIMEOUT := 900
ACTIVITY_RUN      = $(shell python3 -c 'import json; print([run for run in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"] if "test=workload" in run][0])')

define ACTIVITY_WRAPPER
module xattn_top_activity;

  xattn_top_tb bench ();

  initial begin
    string file_name;
    int    delay;
    if (!$$value$$plusargs("activity=%s", file_name)) $$fatal(1, "no +activity file");
    if (!$$value$$plusargs("activity_delay=%d", delay)) delay = 0;
    wait (bench.irq_armed);
    repeat (delay) @(posedge bench.clk_core);
    $$dumpfile(file_name);
    $$dumpvars(0, bench.dut);
    $$display("ACTIVITY window_start_ps %0d cycle %0d", longint'($$realtime * 1000.0), bench.core_cycle);
  end

endmodule
endef

.PHONY: topbench-activity
topbench-activity: $(ACTIVITY_SAIF)

$(ACTIVITY_DIR):
	mkdir -p $@

$(ACTIVITY_DIR)/xattn_top_activity.sv: mk/topbench.mk | $(ACTIVITY_DIR)
	$(file >$@,$(ACTIVITY_WRAPPER))
	test -s $@

$(ACTIVITY_SAIF): $(TOP_DESIGN) $(TOP_RTL_FILES) $(TOPBENCH_MODELS) $(TOPBENCH_SV) $(TOPBENCH_CASES) \
                  $(ACTIVITY_DIR)/xattn_top_activity.sv
	python3 model/gen_top_cases.py --check
	$(TOPBENCH_VERILATOR) --trace-saif --top-module xattn_top_activity --Mdir $(ACTIVITY_DIR)/obj -o bench \
	    $(TOP_RTL_FILES) $(TOPBENCH_MODELS) $(TOPBENCH_SV) $(ACTIVITY_DIR)/xattn_top_activity.sv \
	    > $(ACTIVITY_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(ACTIVITY_DIR)/build.log; echo "top bench: Verilator build with SAIF failed"; exit 1; }
	timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_DIR)/obj/bench $(ACTIVITY_RUN) +activity=$@.raw +activity_delay=$(ACTIVITY_DELAY) \
	    +period_ns=$(TOPBENCH_PERIOD) > $(ACTIVITY_DIR)/workload.log 2>&1 \
	    || { tail -n 12 $(ACTIVITY_DIR)/workload.log; echo "top bench: workload run with SAIF failed"; exit 1; }
	test "$$(grep -v '^- ' $(ACTIVITY_DIR)/workload.log | tail -n 1)" = "BENCH PASS" \
	    || { grep -m 12 'BENCH FAIL' $(ACTIVITY_DIR)/workload.log; echo "top bench: workload run failed"; exit 1; }
	grep '^FIGURE' $(ACTIVITY_DIR)/workload.log
	start=$$(sed -n 's/^ACTIVITY window_start_ps \([0-9]*\) .*/\1/p' $(ACTIVITY_DIR)/workload.log); \
	test -n "$$start" || { echo "top bench: no activity window in the workload log"; exit 1; }; \
	grep -q '^(TIMESCALE 1ps)' $@.raw || { echo "top bench: SAIF time unit is not 1 ps"; exit 1; }; \
	perl -pe 'BEGIN { $$start = shift }' \
	    -e 'if (/^\(DURATION (\d+)\)/) { $$window = $$1 - $$start; $$_ = "(DURATION $$window)\n" }' \
	    -e 's/\(T0 \d+\) \(T1 (\d+)\)/"(T0 " . ($$window - $$1) . ") (T1 $$1)"/e' $$start $@.raw > $@
	rm -f $@.raw
	sed -n 's/^(DURATION \(.*\))/activity window: \1 ps/p' $@
