# Configuration-lock ECO on the routed top of release 1.3

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/cfglock_rtl.patch
ECO_TB_PATCH := eco/cfglock_tb.patch
ECO_DESIGN := $(ECO)/design.json

.PHONY: eco-src eco-bench eco-function

# patched copies of the frozen sources: the RTL alone for synthesis, the testbench beside it
ECO_RTL_COPY := $(ECO_SRC)/rtl.done

eco-src: $(ECO_DESIGN)

$(ECO_RTL_COPY): $(ECO_RTL_PATCH) $(TOP_RTL)
	@rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	@cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_DESIGN): $(ECO_RTL_COPY) $(ECO_TB_PATCH) $(wildcard tb/*.sv) design.json scripts/eco_design.py
	@rm -rf $(ECO_SRC)/tb
	@cp -r tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH)
	python3 scripts/eco_design.py design.json $(ECO_SRC) $@

eco-bench: $(ECO_DESIGN)
	signoff run signoff/ime_cfglock.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_cfglock_bench

eco-function: $(ECO_DESIGN)
	signoff run signoff/ime_cfglock.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ime_cfglock_function
