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
