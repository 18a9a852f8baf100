# Tools of the flow
# Synthesis is gatesyn, layout laypnr, simulation poppy and equivalence eqcheck.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# Messages by which an SDC names an object that does not exist
SDC_UNMATCHED := \[SDC-002\] .*(nothing is named|names nothing)|\[WARNING STA-0(3[4-6][0-9]|471)\]

# A warning of check_setup that names no gap: a case analysis on a timing model's input pin is not
# followed inside the model. The lane's views carry scan_en's arcs for shift, and the functional
# mode holds it at 0 at the top, so the flow checks print it as a note.
export SETUP_NOTES := \[WARNING STA-3793\]

# $(call synthesize,ENVIRONMENT,LOG): runs tools/synth.tcl with the SYNTH_* settings given
define synthesize
	@mkdir -p $(dir $(2))
	@echo "synthesis: $(2)"
	@env $(1) SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -E '\[FLOW-04[0-2]\]' $(2) || true
endef

# $(call layout_stage,ENVIRONMENT,SCRIPT,LOG)
define layout_stage
	@mkdir -p $(dir $(3))
	@echo "layout: $(2)"
	@env $(1) THREADS=$(THREADS) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
	@grep -E '^(floorplan|pdn|scan|place|stage|check):|^(worst slack|tns) ' $(3) || true
endef

# $(call layout_stage_fails,ENVIRONMENT,SCRIPT,LOG,PATTERN): a check run on a bad input, which
# passes only where the script exits 1 and its log holds a line that matches PATTERN
define layout_stage_fails
	@mkdir -p $(dir $(3))
	@echo "layout: $(2), on a bad input"
	@env $(1) THREADS=$(THREADS) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^check: FAIL' $(3) || true; \
	    test $$status -eq 1 || { tail -20 $(3); echo "FAIL: $(2) exit $$status on a bad input, not 1"; exit 1; }; \
	    grep -q -E '$(4)' $(3) || { echo "FAIL: $(3) holds no line that matches $(4)"; exit 1; }; \
	    echo "check: $(2) failed on the bad input, as it should"
endef

# $(call refuse_unmatched,LOG): fails where the constraints named something that is not there
define refuse_unmatched
	@if grep -E '$(SDC_UNMATCHED)' $(1); then echo "FAIL: $(1) names objects that do not exist"; exit 1; fi
endef

# $(call equivalence,TOP,LIBS,RTL,NETLIST,STAGES,FOLDER,REMOVED PORTS,CONSTANTS[,BLACK BOXES])
# eqcheck refuses paths through a link and inputs in its own folder, so the job runs in the real
# folder with its inputs one level below. Black boxes are compared at their pins.
define equivalence
	@rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(7),--remove-port $(port)) \
	    $(foreach box,$(9),--blackbox $(box)) \
	    --threads $(THREADS) -o $(6)/in/ref.v $(3) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	cp $(4) $(6)/in/net.v
	cp -r $(5) $(6)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(foreach lib,$(2),"$(lib)",)|' -e 's|,\]|]|' \
	    -e 's|@CONSTANTS@|$(8)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job.yaml > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    tail -5 eqcheck.log; test $$status -eq 0 || { echo "FAIL: eqcheck exit $$status"; exit 1; }
endef

# Options of a gate-level run: the cells' timing checks and path delays stay off.
GATE_SIM_OPTIONS := -nospecify

# $(call sim_define,NAME=VALUE)
sim_define = -D $(1)

# $(call simulate,BENCH,FILE LIST,LOG,OPTIONS): compiles and runs a testbench in four states
define simulate
	@mkdir -p $(dir $(3))
	@echo "simulation: $(3)"
	@$(POPPY) sim --threads $(THREADS) --top $(1) $(4) -f $(2) > $(3) 2>&1; status=$$?; \
	    grep -E '^(scan|reset):' $(3) || true; \
	    test $$status -eq 0 || { grep -v -E '^(scan|reset):' $(3) | tail -20; echo "FAIL: simulation exit $$status"; exit 1; }
endef
