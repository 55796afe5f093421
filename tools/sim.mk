# -----------------------------------------------------------------------------
# sim.mk : simulator command lines for the slice testbench
# -----------------------------------------------------------------------------

# sources
SIM_BUILD   ?= build/sim
SIM_CELLS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS  := sim/fakeram7_64x256.sv sim/fakeram_256x128.sv \
               $(SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
               $(SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               $(SIM_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
               $(SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_BENCH   := model/rmc_ref_pkg.sv tb/rmc_slice_tb.sv tb/rmc_slice_premises.sv
SIM_THREADS ?= 4
SIM_PERIOD  ?= 1.06667

# runs: name and plusargs; a change's patched bench may add runs of its own
SIM_EXTRA_RUNS ?=
SIM_RUNS := workload random1 random2 random3 directed errors limits resets1 resets2 cfg link $(SIM_EXTRA_RUNS)
SIM_ARGS_workload := +test=workload
SIM_ARGS_random1  := +test=random +seed=1
SIM_ARGS_random2  := +test=random +seed=2
SIM_ARGS_random3  := +test=random +seed=3
SIM_ARGS_directed := +test=directed
SIM_ARGS_errors   := +test=errors
SIM_ARGS_limits   := +test=limits
SIM_ARGS_resets1  := +test=resets +seed=1
SIM_ARGS_resets2  := +test=resets +seed=2
SIM_ARGS_cfg      := +test=cfg
SIM_ARGS_link     := +test=link

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

$(SIM_BUILD)/files.f: design.json $(SIM_BENCH) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' --timescale 1ns/1ps $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

# one log a run; the run passes when its last bench line is BENCH PASS
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/files.f
	poppy sim -f $(SIM_BUILD)/files.f --top rmc_slice_tb --threads $(SIM_THREADS) \
	  --cache $(SIM_BUILD)/cache --seed 1 $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E '^(CASE|FIGURE|BENCH)' $(SIM_BUILD)/$*.log | sed 's/^/$*: /'; \
	test $$status -eq 0 && grep -E '^BENCH (PASS|FAIL)' $(SIM_BUILD)/$*.log | tail -1 | grep -q 'BENCH PASS'

sim: $(addprefix sim-,$(SIM_RUNS))

# =============================================================================
# Drift trace of the 1,000 MHz grade
# =============================================================================

# One grade run with a waveform trace, and the same run with clk_core at
# exactly 1.000 ns as the bad input. Both end with the +period_ns that
# sign-off adds, so the trace shows which one the bench takes.
DRIFT_BUILD   ?= build/drift
DRIFT_THREADS ?= 2
DRIFT_RUN     := +period_ns=0.998 +test=cfg
DRIFT_BAD     := tests/cases/drift_trace/equal_periods.args
DRIFT_SIGNOFF := +period_ns=1

# $(call drift_sim,NAME,PLUSARGS): the run's trace and log, and its last bench line
define drift_sim
	@mkdir -p $(DRIFT_BUILD)
	poppy sim -f $(SIM_BUILD)/files.f --top rmc_slice_tb --threads $(DRIFT_THREADS) \
	  --cache $(SIM_BUILD)/cache --seed 1 -vcd $(DRIFT_BUILD)/$(1).vcd $(2) $(DRIFT_SIGNOFF) \
	  > $(DRIFT_BUILD)/$(1).log 2>&1; echo "exit $$?" >> $(DRIFT_BUILD)/$(1).log
	@grep -E '^(BENCH (PASS|FAIL)|exit)' $(DRIFT_BUILD)/$(1).log | sed 's/^/$(1): /'
endef

.PHONY: drift-trace
drift-trace: $(SIM_BUILD)/files.f $(DRIFT_BAD) scripts/drift_trace
	@rm -f $(DRIFT_BUILD)/*.vcd
	$(call drift_sim,equal_periods,$(shell cat $(DRIFT_BAD)))
	@python3 scripts/drift_trace $(DRIFT_BUILD)/equal_periods.vcd > $(DRIFT_BUILD)/equal_periods.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^drift_trace: FAIL, rmc_slice_tb.clk_core periods are \[1000\] ps' $(DRIFT_BUILD)/equal_periods.txt \
	  && grep -q '^drift_trace: FAIL, the phase moves by 0 ps' $(DRIFT_BUILD)/equal_periods.txt; then \
	  echo "drift-trace test equal_periods: fails as it must"; \
	else \
	  cat $(DRIFT_BUILD)/equal_periods.txt; \
	  echo "drift-trace test equal_periods: the check did not fail on the bad input (exit $$status)"; exit 1; \
	fi
	$(call drift_sim,grade,$(DRIFT_RUN))
	@tail -2 $(DRIFT_BUILD)/grade.log | tr '\n' ' ' | grep -q '^BENCH PASS exit 0 $$' \
	  || { echo "drift-trace: FAIL, the grade run did not pass, see $(DRIFT_BUILD)/grade.log"; exit 1; }
	python3 scripts/drift_trace $(DRIFT_BUILD)/grade.vcd > $(DRIFT_BUILD)/grade.txt; status=$$?; \
	cat $(DRIFT_BUILD)/grade.txt; exit $$status
