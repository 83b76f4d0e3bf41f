# TARGETS
#   views            block LEF and a Liberty model at each sign-off corner, from one routed database
#   views-b          the same for revision B, from the respin database
#   views-check      the LEF against the layout it was written from
#   views-budgets    each model against the port budgets, in sta (reported, not judged; -b: revision B's,
#                    with its constraints for the parent)
#   views-compare-selftest  the port comparison on the models as written, which must fail (-b: revision B's)
# VARIABLES
#   VIEWS_DB         routed database (build/layout/eco.odb)
#   VIEWS_NAME       folder under build/views_out (sambre_snc)
#   VIEWS_SPEF       parasitics to read, % standing for the corner (else extracted with the kit's rules)
#   VIEWS_THREADS    threads of each session (4)
#   VIEWS_PARENT_SDC constraints that a parent adds for the model, read by views-budgets

BUILD ?= build
VIEWS_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_TOOLS)/..)
VIEWS_DB ?= $(abspath $(BUILD)/layout/eco.odb)
VIEWS_NAME ?= sambre_snc
VIEWS_OUT ?= $(abspath $(BUILD)/views_out/$(VIEWS_NAME))
VIEWS_SPEF ?=
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_LAYPNR ?= /usr/local/bin/laypnr
VIEWS_STA ?= sta
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_MACRO_LIBS = $(wildcard $(abspath $(BUILD))/views/*_TT_1p8V_25C.lib)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/sambre_snc_$(corner).lib)

.PHONY: views views-b views-check views-budgets views-budgets-b views-compare-selftest views-compare-selftest-b

views: $(VIEWS_OUT)/sambre_snc.lef $(VIEWS_LIBERTY)

# ABSTRACT
$(VIEWS_OUT)/sambre_snc.lef: $(VIEWS_DB) $(VIEWS_PROJECT)/flow/abstract.tcl $(VIEWS_PROJECT)/scripts/abstract_lef.py
	mkdir -p $(VIEWS_WORK)
	EDA_NO_STAMP=1 SNC_DB=$(abspath $(VIEWS_DB)) SNC_ABSTRACT=$(VIEWS_WORK)/abstract.lef SNC_DEF=$(VIEWS_WORK)/layout.def \
	    $(VIEWS_LAYPNR) -threads $(VIEWS_THREADS) -exit $(VIEWS_PROJECT)/flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/abstract.log; exit 1; }
	python3 $(VIEWS_PROJECT)/scripts/abstract_lef.py open-straps $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/opened.lef
	python3 $(VIEWS_PROJECT)/scripts/abstract_lef.py check $(VIEWS_WORK)/opened.lef $(VIEWS_WORK)/layout.def \
	    > $(VIEWS_WORK)/abstract_check.txt; status=$$?; cat $(VIEWS_WORK)/abstract_check.txt; test $$status -eq 0
	mv $(VIEWS_WORK)/opened.lef $@

views-check:
	python3 $(VIEWS_PROJECT)/scripts/abstract_lef.py check $(VIEWS_OUT)/sambre_snc.lef $(VIEWS_WORK)/layout.def

# TIMING MODELS
# Every corner is written in a session of its own, from constraints without the driving cell.
$(VIEWS_WORK)/constraints.sdc: $(VIEWS_PROJECT)/constraints/sambre_snc.sdc
	mkdir -p $(VIEWS_WORK)
	sed -e '/^[[:space:]]*set_driving_cell\b/d' $< > $@
	! grep -n 'set_driving_cell' $@

.PRECIOUS: $(VIEWS_WORK)/written_%.lib $(VIEWS_WORK)/block_ports_%.txt $(VIEWS_WORK)/written_ports_%.txt

# The writer's model: written in a session of its own, without the block's derates.
$(VIEWS_WORK)/written_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/constraints.sdc $(VIEWS_PROJECT)/flow/timing_model.tcl
	@test -n "$(VIEWS_MACRO_LIBS)" || { echo "views: no SRAM Liberty copies in $(abspath $(BUILD))/views; run the layout first"; exit 1; }
	env -u SIGNOFF_MODE EDA_NO_STAMP=1 TMPDIR=/tmp SNC_DB=$(abspath $(VIEWS_DB)) SNC_CORNER=$* \
	    SNC_MACRO_LIBS="$(VIEWS_MACRO_LIBS)" SNC_SDC=$(VIEWS_WORK)/constraints.sdc \
	    SNC_SPEF=$(if $(VIEWS_SPEF),$(abspath $(subst %,$*,$(VIEWS_SPEF)))) SNC_SPEF_OUT=$(VIEWS_WORK)/$*.spef SNC_ARRIVALS=$(VIEWS_WORK)/clock_arrival_$*.txt \
	    SNC_LIBRARY=sambre_snc_$* SNC_MODEL=$(VIEWS_WORK)/written_$*.tmp \
	    $(VIEWS_LAYPNR) -threads $(VIEWS_THREADS) -exit $(VIEWS_PROJECT)/flow/timing_model.tcl > $(VIEWS_WORK)/timing_model_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/timing_model_$*.log; exit 1; }
	grep -q 'cell ("sambre_snc")' $(VIEWS_WORK)/written_$*.tmp
	mv $(VIEWS_WORK)/written_$*.tmp $@

# The block's port table: the database with the same parasitics and its derates, in the port
# context that the model is timed in.
VIEWS_PORT_SCRIPTS := $(VIEWS_PROJECT)/scripts/port_context.tcl $(VIEWS_PROJECT)/scripts/model_wrapper.tcl $(VIEWS_PROJECT)/scripts/model_ports.tcl

$(VIEWS_WORK)/block_ports_%.txt: $(VIEWS_WORK)/written_%.lib $(VIEWS_PROJECT)/flow/port_timing.tcl $(VIEWS_PORT_SCRIPTS) $(VIEWS_PROJECT)/constraints/sambre_snc.sdc
	env -u SIGNOFF_MODE EDA_NO_STAMP=1 TMPDIR=/tmp SNC_DB=$(abspath $(VIEWS_DB)) SNC_CORNER=$* \
	    SNC_MACRO_LIBS="$(VIEWS_MACRO_LIBS)" SNC_SPEF=$(if $(VIEWS_SPEF),$(abspath $(subst %,$*,$(VIEWS_SPEF))),$(VIEWS_WORK)/$*.spef) \
	    SNC_CONSTRAINTS=$(VIEWS_PROJECT)/constraints/sambre_snc.sdc SNC_PORT_CONTEXT=$(VIEWS_PROJECT)/scripts/port_context.tcl \
	    SNC_ARRIVALS=$(VIEWS_WORK)/clock_arrival_$*.txt SNC_PORTS_OUT=$(VIEWS_WORK)/block_ports_$*.tmp \
	    $(VIEWS_LAYPNR) -threads $(VIEWS_THREADS) -exit $(VIEWS_PROJECT)/flow/port_timing.tcl > $(VIEWS_WORK)/block_ports_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/block_ports_$*.log; exit 1; }
	mv $(VIEWS_WORK)/block_ports_$*.tmp $@

# A model's port table, in sta.
$(VIEWS_WORK)/written_ports_%.txt: $(VIEWS_WORK)/written_%.lib $(VIEWS_PORT_SCRIPTS)
	SNC_CORNER=$* SNC_MODEL=$< SNC_ARRIVALS=$(VIEWS_WORK)/clock_arrival_$*.txt SNC_PORTS_OUT=$(VIEWS_WORK)/written_ports_$*.tmp \
	    $(VIEWS_STA) -no_init -exit $(VIEWS_PROJECT)/scripts/model_ports.tcl > $(VIEWS_WORK)/written_ports_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/written_ports_$*.log; exit 1; }
	! grep -E '^Error' $(VIEWS_WORK)/written_ports_$*.log
	mv $(VIEWS_WORK)/written_ports_$*.tmp $@

# The hand-off model: the written one with its port arcs moved to the block's port timing, then
# timed again and compared with the block, port by port.
$(VIEWS_OUT)/sambre_snc_%.lib: $(VIEWS_WORK)/written_%.lib $(VIEWS_WORK)/block_ports_%.txt $(VIEWS_WORK)/written_ports_%.txt \
        $(VIEWS_PROJECT)/scripts/model_early_late.py $(VIEWS_PORT_SCRIPTS)
	python3 $(VIEWS_PROJECT)/scripts/model_early_late.py adjust $< $(VIEWS_WORK)/block_ports_$*.txt \
	    $(VIEWS_WORK)/written_ports_$*.txt $(VIEWS_WORK)/sambre_snc_$*.lib
	SNC_CORNER=$* SNC_MODEL=$(VIEWS_WORK)/sambre_snc_$*.lib SNC_ARRIVALS=$(VIEWS_WORK)/clock_arrival_$*.txt \
	    SNC_PORTS_OUT=$(VIEWS_WORK)/model_ports_$*.txt \
	    $(VIEWS_STA) -no_init -exit $(VIEWS_PROJECT)/scripts/model_ports.tcl > $(VIEWS_WORK)/model_ports_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/model_ports_$*.log; exit 1; }
	! grep -E '^Error' $(VIEWS_WORK)/model_ports_$*.log
	python3 $(VIEWS_PROJECT)/scripts/model_early_late.py compare $(VIEWS_WORK)/block_ports_$*.txt \
	    $(VIEWS_WORK)/model_ports_$*.txt --report $(VIEWS_WORK)/model_against_block_$*.txt
	mv $(VIEWS_WORK)/sambre_snc_$*.lib $@

# The same comparison on the model as written, which must fail: its hold reads better than the block's.
views-compare-selftest: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/written_ports_$(corner).txt $(VIEWS_WORK)/block_ports_$(corner).txt)
	$(foreach corner,$(VIEWS_CORNERS),! python3 $(VIEWS_PROJECT)/scripts/model_early_late.py compare \
	    $(VIEWS_WORK)/block_ports_$(corner).txt $(VIEWS_WORK)/written_ports_$(corner).txt \
	    --report $(VIEWS_WORK)/written_against_block_$(corner).txt > /dev/null && \
	    grep -H '^FAIL' $(VIEWS_WORK)/written_against_block_$(corner).txt &&) true

# BUDGETS
# Each model in a wrapper with the sign-off port budgets, reported and not judged.

views-budgets: $(foreach corner,$(VIEWS_CORNERS),views-budgets-$(corner))

views-budgets-%: $(VIEWS_OUT)/sambre_snc_%.lib
	SNC_CORNER=$* SNC_MODEL=$< SNC_ARRIVALS=$(VIEWS_WORK)/clock_arrival_$*.txt SNC_REPORT=$(VIEWS_WORK)/budgets_$*.txt \
	    SNC_PARENT_SDC=$(if $(VIEWS_PARENT_SDC),$(abspath $(VIEWS_PARENT_SDC))) \
	    $(VIEWS_STA) -no_init -exit $(VIEWS_PROJECT)/scripts/view_budgets.tcl > $(VIEWS_WORK)/budgets_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/budgets_$*.log; exit 1; }
	! grep -E '^(Error|Warning)' $(VIEWS_WORK)/budgets_$*.log
	cat $(VIEWS_WORK)/budgets_$*.txt

# REVISION B
views-b: respin
	$(MAKE) views VIEWS_DB=$(RESPIN_DIR)/respin.odb VIEWS_NAME=sambre_snc_b

views-budgets-b: respin
	$(MAKE) views-budgets VIEWS_DB=$(RESPIN_DIR)/respin.odb VIEWS_NAME=sambre_snc_b VIEWS_PARENT_SDC=constraints/sambre_snc_b_parent.sdc

views-compare-selftest-b: respin
	$(MAKE) views-compare-selftest VIEWS_DB=$(RESPIN_DIR)/respin.odb VIEWS_NAME=sambre_snc_b
