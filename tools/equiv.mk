# -----------------------------------------------------------------------------
# equiv.mk : routed netlist proved equal to the RTL
# -----------------------------------------------------------------------------
# Included by the root Makefile after flow.mk, whose libraries, sources and
# results it reads.

EQUIV_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIV_NETLIST   ?= $(FINAL_NETLIST)
EQUIV_STAGES    ?= $(SYNTH_DIR)/stages
EQUIV_DIR       ?= $(FLOW_BUILD)/equiv_final
EQUIV_THREADS   ?= 4
EQUIV_WALL      ?= 1800
EQUIV_VERDICT   := python3 $(EQUIV_ROOT)/tools/equiv_verdict.py

# way 0 check bits at the write data of either tag macro
EQUIV_BAD_POINT := u_lookup\.u_tag_bank[01]\.u_macro\.wd_in\[(3[5-9]|4[01])\]

# =============================================================================
# Proof job
# =============================================================================

# $(call equiv_job,FOLDER,NETLIST,WALL[,GOLDEN]): the reference, a copy of the
# netlist without the scan outputs, the synthesis stages and the job file go
# to FOLDER/in, then the proof runs, and its exit code goes to FOLDER/exit.
# The claims are those of the placed proof. The stages guide the search,
# which found no pairing of the registers without them.
define equiv_job
	@command -v $(GATESYN) > /dev/null || { echo "$@: FAIL, $(GATESYN) not found"; exit 1; }
	@command -v $(EQCHECK) > /dev/null || { echo "$@: FAIL, $(EQCHECK) not found"; exit 1; }
	@test -s $(2) || { echo "$@: FAIL, no netlist $(2) (make final)"; exit 1; }
	@test -s $(EQUIV_STAGES)/ladder.txt || { echo "$@: FAIL, no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/in

	$(GATESYN) ref --top $(FLOW_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_PATHS) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; echo "$@: FAIL, reference"; exit 1; }

	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	  $(2) > $(1)/in/net.v
	@! sed -n '1,/);/p' $(1)/in/net.v | grep -qw scan_out || { echo "$@: FAIL, scan_out left in the port list"; exit 1; }
	@grep -qE '^\s*wire(\s+\[[0-9]+:[0-9]+\])?\s+scan_out;' $(1)/in/net.v || { echo "$@: FAIL, scan_out not declared"; exit 1; }
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	if [ -n "$(4)" ]; then \
	  perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	    $(4) > $(1)/in/ref.v; fi

	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_host_n: 0, rst_cfg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: [$(if $(4),,'in/stages')]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(3)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml

	cd $$(realpath $(1)) || exit 1; start=$$(date +%s); \
	  timeout $$(( $(3) + 600 )) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit; \
	  echo "$@: eqcheck exit $$(cat exit) after $$(( $$(date +%s) - start )) s on $(EQUIV_THREADS) threads"
endef

.PHONY: equiv-final equiv-final-bad equiv-netlists

# =============================================================================
# Final netlist
# =============================================================================

# Passes on exit 0 with every compare point decided and equal. A difference,
# an open point, a time-out, a crash or a missing report fails.
equiv-final:
	$(call equiv_job,$(EQUIV_DIR)/final,$(EQUIV_NETLIST),$(EQUIV_WALL))
	@grep -E 'Verdict' $(EQUIV_DIR)/final/eqcheck.log | tail -1 | cut -c1-200 || true
	$(EQUIV_VERDICT) --expect equal $(EQUIV_DIR)/final/report.json $$(cat $(EQUIV_DIR)/final/exit)

# The netlist against another netlist (EQUIV_GOLDEN) in place of the RTL,
# with no synthesis stages as hints. Release 1.1 proves its synthesized
# netlist against its RTL with equiv-final, and its final netlist, built
# from release 1.0's, against that synthesized netlist here.
equiv-netlists:
	@test -s "$(EQUIV_GOLDEN)" || { echo "$@: FAIL, no golden netlist EQUIV_GOLDEN"; exit 1; }
	$(call equiv_job,$(EQUIV_DIR)/netlists,$(EQUIV_NETLIST),$(EQUIV_WALL),$(EQUIV_GOLDEN))
	@grep -E 'Verdict' $(EQUIV_DIR)/netlists/eqcheck.log | tail -1 | cut -c1-200 || true
	$(EQUIV_VERDICT) --expect equal $(EQUIV_DIR)/netlists/report.json $$(cat $(EQUIV_DIR)/netlists/exit)

# =============================================================================
# Bad input
# =============================================================================

# One encoder gate behind a tag check bit is changed in a copy of the final
# netlist. The target passes only when the proof refutes equality, and only
# at the way 0 check bits of the tag write data. The refutation took 15
# minutes on 4 threads, with a witness of 202 frames, so it gets a budget of
# its own.
EQUIV_BAD_WALL ?= 3600

equiv-final-bad:
	@test -s $(EQUIV_NETLIST) || { echo "$@: FAIL, no netlist $(EQUIV_NETLIST) (make final)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	python3 $(EQUIV_ROOT)/tests/cases/equiv_final/flip_check_bit_gate.py $(EQUIV_NETLIST) $(EQUIV_DIR)/bad_netlist.v
	$(call equiv_job,$(EQUIV_DIR)/bad,$(EQUIV_DIR)/bad_netlist.v,$(EQUIV_BAD_WALL))
	$(EQUIV_VERDICT) --expect differ --at '$(EQUIV_BAD_POINT)' $(EQUIV_DIR)/bad/report.json $$(cat $(EQUIV_DIR)/bad/exit)
