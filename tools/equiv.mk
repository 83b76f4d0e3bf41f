EQUIV_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/equiv
EQUIV_DIR := $(BUILD)/equiv
EQUIV_THREADS ?= 2
EQUIV_BUDGET ?= 600
EQCHECK ?= eqcheck
PYTHON ?= python3

EQUIV_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# The newest layout database of the flow, unless a database or netlist is given
EQUIV_LAYOUT ?= $(shell ls -t $(LAYOUT_DIR)/eco.odb $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/3_place.odb 2>/dev/null | head -n 1)

# The checker refuses paths through a link and inputs in its own folder, so every job runs in the
# real build folder and names its inputs from there.
EQUIV_RUN = cd "$$(realpath $(BUILD))" &&
EQUIV_SCAN_CONSTANTS := scan_en: 0, test_mode: 0
equiv_comma := ,
EQUIV_LIBERTY := $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBS)))

# $(1) job, $(2) reference, $(3) netlist, $(4) constants, paths below the build folder; $(5)
# what the verdict expects; $(6) the synthesis folder whose stages are the hints (the base's)
define equiv_job
	sed -e 's|@REFERENCE@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e 's|@CONSTANTS@|$(4)|' \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e 's|@STAGES@|$(or $(6),$(SYNTH_DIR:$(BUILD)/%=%))/stages|' -e 's|@JOB@|equiv/$(1)|g' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    $(EQUIV_TOOLS)/job.yaml.in > $(EQUIV_DIR)/$(1).yaml
	rm -f $(EQUIV_DIR)/$(1).json
	$(EQUIV_RUN) $(EQCHECK) --config equiv/$(1).yaml > equiv/$(1).out 2>&1; echo $$? > equiv/$(1).exit
	$(PYTHON) $(EQUIV_TOOLS)/verdict.py $(EQUIV_DIR)/$(1).json --exit-code $$(cat $(EQUIV_DIR)/$(1).exit) $(5)
endef

# REFERENCE
# The full reference keeps the scan outputs, which the RTL ties low and synthesis keeps so. The
# other lacks them, because the layout drives them from the stitched chains.
EQUIV_REMOVE_full :=
EQUIV_REMOVE_noscan := --remove-port scan_out

# Every x of the reference passes under golden_x: dont_care, so a kind of x that is not listed in
# x_findings.txt stops the check until it has been reviewed.
$(EQUIV_DIR)/reference_%.v: $(SYNTH_FILES) $(EQUIV_TOOLS)/x_findings.txt
	mkdir -p $(EQUIV_DIR)
	cd $(PROJECT) && TMPDIR=/tmp EDA_NO_STAMP=1 $(GATESYN) ref --top sambre_snc $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(EQUIV_REMOVE_$*) --threads $(EQUIV_THREADS) --findings $(abspath $(EQUIV_DIR))/reference_$*_findings.txt \
	    -o $(abspath $@) $(SYNTH_FILES) > $(abspath $(EQUIV_DIR))/reference_$*.log 2>&1
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference_$*_findings.txt | sort \
	    | diff $(EQUIV_TOOLS)/x_findings.txt - || { rm -f $@; exit 1; }

# LAYOUT NETLIST
# Written anew on every call, from whichever layout EQUIV_LAYOUT names at that time.
equiv-layout-netlist:
	@test -n "$(EQUIV_LAYOUT)" || { echo "equiv: no layout database in $(LAYOUT_RESULTS)"; exit 1; }
	mkdir -p $(EQUIV_DIR)
	case "$(EQUIV_LAYOUT)" in \
	    *.odb) EQUIV_DB=$(EQUIV_LAYOUT) EQUIV_NETLIST=$(EQUIV_DIR)/layout_full.v \
	        $(LAYPNR) -exit $(EQUIV_TOOLS)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 ;; \
	    *) cp $(EQUIV_LAYOUT) $(EQUIV_DIR)/layout_full.v ;; \
	esac
	echo "$(EQUIV_LAYOUT)" > $(EQUIV_DIR)/layout_source.txt
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(EQUIV_DIR)/layout_full.v $(EQUIV_DIR)/layout.v --remove-port scan_out

# PROOFS
equiv: equiv-synth equiv-layout

equiv-synth: $(NETLIST) $(EQUIV_DIR)/reference_full.v
	$(call equiv_job,synth,equiv/reference_full.v,$(NETLIST:$(BUILD)/%=%),)

equiv-layout: equiv-layout-netlist $(EQUIV_DIR)/reference_noscan.v
	@echo "equiv: layout netlist from $$(cat $(EQUIV_DIR)/layout_source.txt)"
	$(call equiv_job,layout,equiv/reference_noscan.v,equiv/layout.v,$(EQUIV_SCAN_CONSTANTS))

# SELF-TEST
# The output buffer of ahb_hrdata[0] is fed from the net of ahb_hrdata[1]. ECC_THRESHOLD resets to
# 14, so a read of it after reset shows the two bits apart.
equiv-selftest: equiv-layout-netlist $(EQUIV_DIR)/reference_noscan.v
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(EQUIV_DIR)/layout_full.v $(EQUIV_DIR)/selftest.v \
	    --remove-port scan_out --misconnect 'ahb_hrdata[0]' 'ahb_hrdata[1]'
	$(call equiv_job,selftest,equiv/reference_noscan.v,equiv/selftest.v,$(EQUIV_SCAN_CONSTANTS),--expect difference --port 'ahb_hrdata[0]')

# MUTANTS
# A mutant that no bench run can catch is proved equal to its module at the module's ports, which
# are its only connection to the block. The patch goes onto a copy of the module's sources, the
# copy is synthesized, and its netlist is proved equal first to the mutated RTL and then to the
# RTL. The self-test applies a mutant that loses every other event, which must differ at pulse.
MUTANT_DIR := $(EQUIV_DIR)/mutants
MUTANT_BUDGET ?= 300
PAGE_DONE_TOP := gray_count_sync
PAGE_DONE_FILES := rtl/sync_2ff.sv rtl/gray_count_sync.sv
PAGE_DONE_CLOCKS := 'src_clk', 'dst_clk'
PAGE_DONE_RESET := src_rst_n: 0, dst_rst_n: 0
PAGE_DONE_LIB := $(firstword $(EQUIV_LIBS))

# $(1) job, $(2) golden and $(3) netlist below the build folder, $(4) what the verdict expects
define mutant_job
	sed -e 's|@GOLDEN@|$(2)|g' -e 's|@NETLIST@|$(3)|' -e 's|@TOP@|$(PAGE_DONE_TOP)|g' \
	    -e "s|@RESET@|$(PAGE_DONE_RESET)|" -e "s|@CLOCKS@|$(PAGE_DONE_CLOCKS)|" \
	    -e "s|@LIBERTY@|'$(PAGE_DONE_LIB)'|" -e 's|@JOB@|equiv/mutants/$(1)|g' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	    $(EQUIV_TOOLS)/module_job.yaml.in > $(MUTANT_DIR)/$(1).yaml
	rm -f $(MUTANT_DIR)/$(1).json
	$(EQUIV_RUN) $(EQCHECK) --config equiv/mutants/$(1).yaml > equiv/mutants/$(1).out 2>&1; echo $$? > equiv/mutants/$(1).exit
	$(PYTHON) $(EQUIV_TOOLS)/verdict.py $(MUTANT_DIR)/$(1).json --exit-code $$(cat $(MUTANT_DIR)/$(1).exit) $(4)
endef

# $(1) patch name in tests/mutants, $(2) what the verdict against the RTL expects
define page_done_mutant
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/rtl
	cp $(addprefix $(PROJECT)/,$(PAGE_DONE_FILES)) $(MUTANT_DIR)/$(1)/rtl/
	patch -s -p1 -d $(MUTANT_DIR)/$(1) --no-backup-if-mismatch < $(PROJECT)/tests/mutants/$(1).patch
	cd $(MUTANT_DIR)/$(1) && TMPDIR=/tmp EDA_NO_STAMP=1 $(GATESYN) ref --top $(PAGE_DONE_TOP) --lib $(PAGE_DONE_LIB) \
	    --threads $(EQUIV_THREADS) -o reference.v $(PAGE_DONE_FILES) > reference.log 2>&1
	cd $(MUTANT_DIR)/$(1) && TMPDIR=/tmp EDA_NO_STAMP=1 $(GATESYN) --top $(PAGE_DONE_TOP) --lib $(PAGE_DONE_LIB) \
	    --threads $(EQUIV_THREADS) --same-polarity -o netlist.v $(PAGE_DONE_FILES) > netlist.log 2>&1
	$(call mutant_job,$(1)_own,equiv/mutants/$(1)/reference.v,equiv/mutants/$(1)/netlist.v,)
	$(call mutant_job,$(1),equiv/mutants/page_done/reference.v,equiv/mutants/$(1)/netlist.v,$(2))
endef

$(MUTANT_DIR)/page_done/reference.v: $(PAGE_DONE_FILES)
	mkdir -p $(MUTANT_DIR)/page_done
	cd $(PROJECT) && TMPDIR=/tmp EDA_NO_STAMP=1 $(GATESYN) ref --top $(PAGE_DONE_TOP) --lib $(PAGE_DONE_LIB) \
	    --threads $(EQUIV_THREADS) -o $(abspath $@) $(PAGE_DONE_FILES) > $(abspath $(MUTANT_DIR))/page_done/reference.log 2>&1

equiv-mutants: equiv-mutant-page-done equiv-mutant-selftest

# Mutant 27 of the sign-off draw: bit 1 of src_bin inverted at the input of its increment.
equiv-mutant-page-done: $(MUTANT_DIR)/page_done/reference.v
	$(call page_done_mutant,page_done_27,)

equiv-mutant-selftest: $(MUTANT_DIR)/page_done/reference.v
	$(call page_done_mutant,page_done_gray_bit0,--expect difference --port pulse)


# RESPIN
# Revision B's ECO synthesis (the base synthesis with revision B's changed cones, which its
# sign-off names as the synthesis) against its RTL, and the patched layout netlist of the respin
# against the same RTL. The jobs take the stages of revision B's full synthesis as hints. Both
# netlists keep the base's names, but the base's stages start from the base RTL and do not fit the
# revision's reference, so their ladder leaves some 20,000 points to the search. A difference deep
# in a run takes minutes to find, hence four threads and a longer budget than the base's jobs.
EQUIV_RESPIN_NETLIST ?= $(RESPIN_DIR)/patched.v
EQUIV_RESPIN_THREADS ?= 4
EQUIV_RESPIN_BUDGET ?= 900
EQUIV_RESPIN_HINTS = $(SYNTH_B_DIR:$(BUILD)/%=%)

$(EQUIV_DIR)/reference_respin.v: $(REVISION_B_DIR)/rtl.stamp $(EQUIV_TOOLS)/x_findings.txt
	mkdir -p $(EQUIV_DIR)
	cd $(PROJECT) && TMPDIR=/tmp EDA_NO_STAMP=1 $(GATESYN) ref --top sambre_snc $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(EQUIV_REMOVE_noscan) --threads $(EQUIV_THREADS) --findings $(abspath $(EQUIV_DIR))/reference_respin_findings.txt \
	    -o $(abspath $@) $(REVISION_B_FILES) > $(abspath $(EQUIV_DIR))/reference_respin.log 2>&1
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference_respin_findings.txt | sort \
	    | diff $(EQUIV_TOOLS)/x_findings.txt - || { rm -f $@; exit 1; }

# The ECO synthesis pairs nets by signatures taken with test_mode at 0, and it feeds hclk_running
# from the fabric reset synchronizer's second stage, which equals the test-muxed fabric reset
# only there. Its proof holds test_mode at 0, as the respin's does.
equiv-synth-b: $(EQUIV_DIR)/reference_respin.v $(NETLIST_B_ECO)
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(NETLIST_B_ECO) $(EQUIV_DIR)/synth_b.v --remove-port scan_out
	$(call equiv_job,synth_b,equiv/reference_respin.v,equiv/synth_b.v,test_mode: 0,,$(EQUIV_RESPIN_HINTS))

equiv-synth-b equiv-respin equiv-respin-selftest: EQUIV_THREADS = $(EQUIV_RESPIN_THREADS)
equiv-synth-b equiv-respin equiv-respin-selftest: EQUIV_BUDGET = $(EQUIV_RESPIN_BUDGET)

equiv-respin: $(EQUIV_DIR)/reference_respin.v $(NETLIST_B)
	@test -f $(EQUIV_RESPIN_NETLIST) || { echo "equiv: no patched netlist $(EQUIV_RESPIN_NETLIST), run make respin"; exit 1; }
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(EQUIV_RESPIN_NETLIST) $(EQUIV_DIR)/respin.v --remove-port scan_out
	$(call equiv_job,respin,equiv/reference_respin.v,equiv/respin.v,$(EQUIV_SCAN_CONSTANTS),,$(EQUIV_RESPIN_HINTS))

# The first spare gate that reads refresh reads hclk_phase_n instead. Whether it feeds the read data
# or the next REFRESH, ahb_hrdata[16] shows it on a STATUS read a few cycles after the reset.
RESPIN_SELFTEST_EXPECT := --expect difference --port 'ahb_hrdata[16]'

equiv-respin-selftest: $(EQUIV_DIR)/reference_respin.v $(NETLIST_B)
	@test -f $(EQUIV_RESPIN_NETLIST) || { echo "equiv: no patched netlist $(EQUIV_RESPIN_NETLIST), run make respin"; exit 1; }
	$(PYTHON) $(EQUIV_TOOLS)/netlist_copy.py $(EQUIV_RESPIN_NETLIST) $(EQUIV_DIR)/respin_selftest.v \
	    --remove-port scan_out --move-input refresh hclk_phase_n
	$(call equiv_job,respin_selftest,equiv/reference_respin.v,equiv/respin_selftest.v,$(EQUIV_SCAN_CONSTANTS),$(RESPIN_SELFTEST_EXPECT),$(EQUIV_RESPIN_HINTS))

.PHONY: equiv equiv-synth equiv-layout equiv-layout-netlist equiv-selftest equiv-synth-b equiv-respin \
    equiv-respin-selftest equiv-mutants equiv-mutant-page-done equiv-mutant-selftest
