# Proofs of mutant survivors

MUTANTS := $(BUILD)/mutants
MUTANT_LIBS := $(call ss_libs,$(LANE_VT))
MUTANT_BUDGET ?= 1800

# units: wrapper, sources and reset ticks
hash_top := mutant_hash_part
hash_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/lane/ime_lane_hash.sv tests/mutants/hash_part.sv
hash_reset := 2

walker_top := mutant_walker_node
walker_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_walker.sv tests/mutants/walker_node.sv
walker_reset := 2

ingress_top := mutant_ingress_queue
ingress_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_ingress.sv tests/mutants/ingress_queue.sv
ingress_reset := 2

config_top := mutant_config_lane_view
config_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_config.sv tests/mutants/config_lane_view.sv
config_reset := 2

seed_top := mutant_seed_fill
seed_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/lib/ime_sram_256x34.sv rtl/lib/ime_sram_256x128.sv \
    rtl/top/ime_walker.sv rtl/top/ime_seed_cache.sv tests/mutants/seed_fill.sv
seed_reset := 2
seed_libs := $(MUTANT_LIBS) $(ASAP7_LIB)/fakeram7_256x34.lib $(SRAM_LIB)

transactions_top := mutant_transactions_entry
transactions_sources := rtl/ime_pkg.sv rtl/top/ime_transactions.sv tests/mutants/transactions_entry.sv
transactions_reset := 2

limit_top := mutant_config_tree_limit
limit_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_config.sv tests/mutants/config_tree_limit.sv
limit_reset := 2

line_top := mutant_region_line
line_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_config.sv rtl/top/ime_region.sv tests/mutants/region_line.sv
line_reset := 2

walkline_top := mutant_walker_line
walkline_sources := rtl/ime_pkg.sv rtl/lib/ime_clock_gate.sv rtl/top/ime_walker.sv tests/mutants/walker_line.sv
walkline_reset := 2

# NAME:UNIT, the longest first. A proof passes on exit 0 alone, and a control only when the mutant
# is found to differ.
MUTANT_PROOFS := hash_digit_gate:hash hash_reduce_bit34:hash hash_product_bit44:hash \
    walker_index_every_state:walker ingress_message_in_reset:ingress config_bank3_gate_open:config \
    transactions_padm_release:transactions transactions_domain_kept:transactions walker_seed_line_bit36:walkline
MUTANT_CONTROLS := hash_part_bit34:hash walker_index_child_kept:walker ingress_arrival_id_bit0:ingress \
    config_bank3_data_bit0:config transactions_open_domain_bit0:transactions walker_seed_line_bit15:walkline

# The digit gate's proof took 1,546 s and, on a loaded machine, 2,982 s on two threads.
hash_digit_gate_budget := 5400

# The seed-cache pair (seed_read_set_bit0:seed) and the region's seed-line bit
# (region_seed_line_bit16:line) stay open: no relation was found, at 712 and 133 s. Their controls,
# seed_read_set_bit2:seed and region_seed_line_bit0:line, differ.

# The step count's lost reset stays open: its search for a relation ended without one at 2,983 s of
# 3,600. Run it alone with make mutant-proof MUTANT_JOB=hash_step_reset:hash:proof.
hash_step_reset_budget := 3600

.PHONY: mutant-proofs mutant-proof

MUTANT_JOBS := $(MUTANT_PROOFS:%=%:proof) $(MUTANT_CONTROLS:%=%:control)
mutant_job_targets := $(foreach job,$(MUTANT_JOBS),mutant-job-$(word 1,$(subst :, ,$(job))))

# Run every job, so that one miss does not hide the next, and fail at the end. With make -j N the
# jobs run N at a time, each on THREADS threads.
mutant-proofs:
	@rm -f $(MUTANTS)/verdicts.txt
	@$(MAKE) --no-print-directory -k $(mutant_job_targets); status=$$?; \
	echo "mutants: verdicts"; cat $(MUTANTS)/verdicts.txt; \
	if [ $$status -ne 0 ]; then echo "FAIL: mutant proofs"; else echo "mutants: every proof and control passed"; fi; \
	exit $$status

.PHONY: $(mutant_job_targets)
$(mutant_job_targets): mutant-job-%:
	@$(MAKE) --no-print-directory mutant-proof MUTANT_JOB=$(filter $*:%,$(MUTANT_JOBS))

mutant_name = $(word 1,$(subst :, ,$(MUTANT_JOB)))
mutant_unit = $(word 2,$(subst :, ,$(MUTANT_JOB)))
mutant_kind = $(word 3,$(subst :, ,$(MUTANT_JOB)))
mutant_folder = $(MUTANTS)/$(mutant_name)
mutant_top = $($(mutant_unit)_top)
mutant_reset = $(or $($(mutant_name)_reset),$($(mutant_unit)_reset))
mutant_budget = $(or $($(mutant_name)_budget),$(MUTANT_BUDGET))
mutant_libs = $(or $($(mutant_unit)_libs),$(MUTANT_LIBS))
mutant_expected = $(if $(filter control,$(mutant_kind)),1,0)

mutant_synth_env = SYNTH_TOP=$(mutant_top) SYNTH_FILE_LIST=$(mutant_folder)/rtl.f SYNTH_SDC=tests/mutants/mutants.sdc \
    SYNTH_NETLIST=$(mutant_folder)/synth/net.v SYNTH_STAGES=$(mutant_folder)/synth/stages \
    SYNTH_REPORTS=$(mutant_folder)/synth SYNTH_LIBS='$(mutant_libs)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES=

# A job compares the unit's wrapper as written with the same wrapper synthesized from a copy of
# the RTL with tests/mutants/NAME.patch in it. The mutant's netlist is first proved equal to its own
# RTL, so that the comparison with the reference speaks of the mutant and not of synthesis. The
# checker refuses paths through a link, so the job runs in the real folder. An answer of 2 (none
# within the budget) or a time-out fails.
mutant-proof:
	@test -n "$(mutant_kind)" || { echo "FAIL: MUTANT_JOB=NAME:UNIT:proof|control"; exit 1; }
	@echo "mutants: $(mutant_name) ($(mutant_kind), unit $(mutant_unit), reset $(mutant_reset), budget $(mutant_budget) s)"
	@rm -rf $(mutant_folder) && mkdir -p $(mutant_folder)/in $(mutant_folder)/synth
	@bash scripts/mutant_sources.sh tests/mutants/$(mutant_name).patch $(mutant_folder) $($(mutant_unit)_sources)
	$(call synthesize,$(mutant_synth_env),$(mutant_folder)/synth/synth.log)
	$(call equivalence,$(mutant_top),$(mutant_libs),$$(cat $(mutant_folder)/rtl.f),$(mutant_folder)/synth/net.v,$(mutant_folder)/synth/stages,$(mutant_folder)/synthesis,,{scan_en: 0})
	@$(GATESYN) ref --top $(mutant_top) $(foreach lib,$(mutant_libs),--lib $(lib)) --threads $(THREADS) \
	    -o $(mutant_folder)/in/ref.v $($(mutant_unit)_sources) > $(mutant_folder)/ref.log 2>&1 || { tail -20 $(mutant_folder)/ref.log; exit 1; }
	@cp $(mutant_folder)/synth/net.v $(mutant_folder)/in/net.v
	@cp -r $(mutant_folder)/synth/stages $(mutant_folder)/in/stages
	@sed -e 's|@TOP@|$(mutant_top)|g' -e 's|@LIBS@|$(foreach lib,$(mutant_libs),"$(lib)",)|' -e 's|,\]|]|' \
	    -e 's|@RESET@|$(mutant_reset)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(mutant_budget)|' \
	    tools/eqcheck/mutant.yaml > $(mutant_folder)/job.yaml
	@cd $$(realpath $(mutant_folder)) && start=$$(date +%s); \
	    timeout $$(($(mutant_budget) + 600)) $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    seconds=$$(($$(date +%s) - start)); \
	    verdict=$$(grep -o 'Verdict: [A-Z-]*' eqcheck.log | tail -1 | sed 's/Verdict: //'); \
	    line="$(mutant_name) $(mutant_kind) exit $$status $${verdict:-none} $$seconds s"; \
	    echo "mutants: $$line"; echo "$$line" >> ../verdicts.txt; \
	    test $$status -eq $(mutant_expected) || { grep -v 'search is at work' eqcheck.log | tail -5; \
	        echo "FAIL: $(mutant_name) answered exit $$status, expected $(mutant_expected)"; exit 1; }
