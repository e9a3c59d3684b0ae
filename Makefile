TOP   := caramel_rx
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# PRODUCTS
# One RTL yields two products, each with a layout of its own: the base
# product, with 512-word skew buffers (PRODUCT=base, the default), and the
# deep-buffer derivative, with 1024-word ones (PRODUCT=deep). The design
# description chooses the depth, the flow takes the derivative's settings
# from flow/settings_deep.tcl, and each product's build, checks and sign-off
# configurations (one a speed grade) stand apart.
PRODUCTS := base deep
PRODUCT  ?= base
ifeq ($(PRODUCT),base)
BUILD          := build/$(TOP)
SRAM           := RM_IHPSG13_1P_512x16_c2_bm_bist
DESIGN         ?= design.json
GRADES         := caramel_rx_150 caramel_rx
PRODUCT_SUFFIX :=
else ifeq ($(PRODUCT),deep)
BUILD          := build/$(TOP)_deep
SRAM           := RM_IHPSG13_1P_1024x16_c2_bm_bist
DESIGN         ?= design_deep.json
GRADES         := caramel_rx_deep_150 caramel_rx_deep
PRODUCT_SUFFIX := _deep
# Its SRAM block and denser logic beside the receiver's empty outline leave
# the metal fill of the window over the receiver near the 25% minimum, so
# windows under 27% are filled again more densely (flow/gds_fill.py).
FILL_WINDOW_TARGET := 27.0
else
$(error PRODUCT is base or deep, not $(PRODUCT))
endif
PRODUCT_CONFIG   := $(lastword $(GRADES))
PRODUCT_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(PRODUCT).tcl)

include tools/tools.mk

# SOURCES
RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
DEFINES  := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in (json.load(open("$(DESIGN)")).get("defines") or {}).items()))')
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_DIR  := /opt/signoff

# SPEED GRADES
# One layout serves both grades. Synthesis and layout time it at the 150 MHz
# grade's 6.66 ns (LAYOUT_PERIOD_NS), and each grade's sign-off configuration
# judges it at its own period, which the configuration's modes give as
# CORE_PERIOD_NS (signoff/caramel_rx.toml 8.33 ns, signoff/caramel_rx_150.toml
# 6.66 ns). Both modes' constraints take the core period from CORE_PERIOD_NS.
LAYOUT_PERIOD_NS ?= 6.66

# The receiver macro is a black box, given to synthesis by its Liberty view.
SYNTH_SOURCES = $(filter-out %rtl/lvds_rx.sv,$(RTL))

# CHECKED CONFIGURATION
# Sign-off, the own checks and the hand-off judge the layout and design that a
# sign-off configuration names, signoff/caramel_rx.toml unless CONFIG names
# another. Only what reads the layout follows CONFIG, never what builds it.
CONFIG       ?= $(PRODUCT_CONFIG)
CONFIG_FILE  := signoff/$(CONFIG).toml
CONFIG_READ  := $(shell python3 scripts/config_files.py $(CONFIG_FILE))
FINAL        ?= $(word 1,$(CONFIG_READ))
CHECK_DESIGN ?= $(word 2,$(CONFIG_READ))
CHECK_PERIOD := $(word 3,$(CONFIG_READ))
CHECK_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN))
CHECK_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(CHECK_DESIGN))
CHECK_SIM_DEFINES := $(addprefix $(SIM_DEFINE),$(CHECK_DEFINES))
SIGNOFF_OUT  := build/signoff/$(CONFIG)
$(if $(CHECK_PERIOD),,$(error $(CONFIG_FILE) names no final DEF, design file and func period))

# The checks that time the layout take the period of the configuration that
# they judge, unless the command line gives another.
ifneq ($(origin CORE_PERIOD_NS),command line)
CORE_PERIOD_NS := $(CHECK_PERIOD)
endif
ifeq ($(CONFIG),$(TOP))
OWN_BUILD    ?= build/own
else
OWN_BUILD    ?= build/own_$(CONFIG)
endif

# KIT AND MACRO VIEWS
LIBS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib \
             views/lvds_rx_slow.lib
# Layout reads the technology, cell and pad abstracts that sign-off reads.
# The kit's own copies name other via rules, which sign-off cannot read back.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
BOND_LEF  := $(PLATFORM)/lef/bondpad_70x70.lef
BOND_GDS  := $(PLATFORM)/gds/bondpad_70x70.gds
LEFS      := $(PLATFORM)/lef/sg13g2_tech.lef \
             $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(PLATFORM)/lef/sg13g2_io.lef \
             $(KIT)/sg13g2_sram/lef/$(SRAM).lef \
             views/lvds_rx.lef \
             $(BOND_LEF)
RC_SETUP  := $(PLATFORM)/setRC.tcl
RCX_RULES := $(PLATFORM)/rcx_patterns.rules

# From the clock tree on, hold is repaired at the fast corner too.
LIBS_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib \
             views/lvds_rx_fast.lib

# SRAM_LEAD_NS, if given, is how far ahead of the leaf registers the constraints take the SRAMs'
# clocks before the tree is built, 0.8 ns unless given.
export CORE_PERIOD_NS TOP BUILD LIBS_SLOW LIBS_FAST LEFS FUNC_SDC SHIFT_SDC SDC_DIR RC_SETUP RCX_RULES PNR_HOOKS PRODUCT SRAM_LEAD_NS

NETLIST := $(BUILD)/synth/$(TOP).v
STAGES  := floorplan scan pdn gplace stitch place cts groute droute eco final

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco finish timing gds check-floorplan bond-pad-load equiv-rtl equiv-bad equiv early ci-flow clean-flow FORCE

all: place

# STAGE HASHES
# A stage runs again only when the content of what it reads has changed, so
# that a new netlist equal to the old one, or a touched file, costs nothing.
define stage-hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | cut -c1-64; echo '$(strip $(1))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# SYNTHESIS
# The bond pads are laid out only, so synthesis reads no view of them. It reads
# a copy of the pad library whose analog pad has an input and an output in
# place of two inout pins, because such a pin keeps synthesis from writing the
# stages that guide the equivalence checker.
SYNTH_LEFS = $(filter-out $(BOND_LEF),$(LEFS))
IO_SLOW    = $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIBS_SLOW))
SYNTH_LIBS = $(patsubst $(IO_SLOW),$(BUILD)/synth/sg13g2_io_slow.lib,$(LIBS_SLOW))

$(BUILD)/synth/inputs.sha: $(SYNTH_SOURCES) $(FUNC_SDC) $(LIBS_SLOW) $(SYNTH_LEFS) $(SYNTH_SCRIPT) $(PAD_VIEW_SCRIPT) tools/tools.mk FORCE
	$(call stage-hash,$(SYNTH_SOURCES) $(SYNTH_THREADS) $(LAYOUT_PERIOD_NS)$(if $(DEFINES), $(DEFINES))$(if $(SRAM_LEAD_NS), $(SRAM_LEAD_NS)))

$(NETLIST): $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(SYNTH_PAD_VIEW) $(IO_SLOW) $(@D)/sg13g2_io_slow.lib
	CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(SYNTH_SOURCES)" SYNTH_DEFINES="$(DEFINES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SDC_DIR) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	python3 flow/unit_cells.py $@ > $(@D)/units.rpt
	cat $(@D)/units.rpt

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before it and leaves its own
# database and DEF under $(BUILD)/<stage>/.
FLOW_COMMON := $(PRODUCT_SETTINGS) flow/common.tcl $(FUNC_SDC) $(LIBS_SLOW) $(RC_SETUP)

floorplan_INPUTS := $(NETLIST) flow/floorplan.tcl flow/pads.tcl $(LEFS)
scan_INPUTS      := $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl
pdn_INPUTS       := $(BUILD)/scan/$(TOP).odb flow/pdn.tcl
gplace_INPUTS    := $(BUILD)/pdn/$(TOP).odb flow/gplace.tcl
stitch_INPUTS    := $(BUILD)/gplace/$(TOP).odb flow/stitch.tcl
place_INPUTS     := $(BUILD)/stitch/$(TOP).odb flow/place.tcl flow/spares.tcl
CLOCK_COMMON     := flow/clocks.tcl $(LIBS_FAST) $(PNR_HOOKS) $(SHIFT_SDC)
cts_INPUTS       := $(BUILD)/place/$(TOP).odb flow/cts.tcl $(CLOCK_COMMON)
groute_INPUTS    := $(BUILD)/cts/$(TOP).odb flow/groute.tcl $(CLOCK_COMMON)
droute_INPUTS    := $(BUILD)/groute/$(TOP).odb flow/droute.tcl $(CLOCK_COMMON)
eco_INPUTS       := $(BUILD)/droute/$(TOP).odb flow/eco.tcl $(CLOCK_COMMON)
final_INPUTS     := $(BUILD)/eco/$(TOP).odb flow/finish.tcl $(CLOCK_COMMON)
final_SCRIPT     := flow/finish.tcl

define layout-stage
$(BUILD)/$(1)/inputs.sha: $$($(1)_INPUTS) $(FLOW_COMMON) tools/tools.mk FORCE
	$$(call stage-hash,$(PNR_THREADS) $(LAYOUT_PERIOD_NS)$(if $(SRAM_LEAD_NS), $(SRAM_LEAD_NS)))

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	STAGE=$(1) CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) $$(PNR_RUN) -log $(BUILD)/$(1)/$(1).log $$(or $$($(1)_SCRIPT),flow/$(1).tcl) > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
	@grep -h "^\(STAGE\|FLOW\)" $(BUILD)/$(1)/$(1).log || true
endef
$(foreach stage,$(STAGES),$(eval $(call layout-stage,$(stage))))

floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/droute/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
finish: $(BUILD)/final/$(TOP).odb

# TIMING AT ONE CORNER
# Each corner is timed in a session of its own, as sign-off times it, since
# with both in one session the forwarded out_clk mixes their latencies.
TIMED_STAGES := cts groute droute eco final

define corner-timing
$(BUILD)/$(1)/corner_$(2).log: $(BUILD)/$(1)/$(TOP).odb flow/corner.tcl
	STAGE=$(1) CORNER=$(2) $$(PNR_RUN) -log $$@ flow/corner.tcl > /dev/null 2>&1 || { tail -20 $$@; exit 1; }
	@grep -h "^STAGE" $$@
endef
$(foreach stage,$(TIMED_STAGES),$(foreach corner,slow fast,$(eval $(call corner-timing,$(stage),$(corner)))))

timing-%: $(BUILD)/%/corner_slow.log $(BUILD)/%/corner_fast.log
	@true

timing: timing-final

# PICTURE AND GDS
BUILD_FINAL := $(BUILD)/final
CELL_GDS  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(KIT)/sg13g2_sram/gds/$(SRAM).gds \
             $(BOND_GDS)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE  := $(shell sed -n 's/^set die_size *\([0-9.]*\).*/\1/p' flow/settings.tcl)

$(BUILD_FINAL)/layout.png: $(BUILD_FINAL)/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_FINAL)/$(TOP).def PICTURE_PNG=$@ PICTURE_SMALL=doc/layout$(PRODUCT_SUFFIX).png \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD_FINAL)/picture.log 2>&1 || { tail -20 $(BUILD_FINAL)/picture.log; exit 1; }

# Spare sets over the core and macros, shaded by their reach.
$(BUILD_FINAL)/spares.png: $(BUILD_FINAL)/$(TOP).odb flow/spares_picture.py $(PRODUCT_SETTINGS)
	python3 flow/spares_picture.py --def $(BUILD_FINAL)/$(TOP).def --lefs $(LEFS) $(addprefix --settings ,$(PRODUCT_SETTINGS)) \
	  --out $@ --small doc/spares$(PRODUCT_SUFFIX).png

# The seal ring comes from the kit's own script, run at build time, and the
# fill is added after it.
$(BUILD_FINAL)/$(TOP).gds: $(BUILD_FINAL)/$(TOP).odb flow/gds_merge.py flow/gds_fill.py $(CELL_GDS)
	python3 flow/gds_merge.py --lef $(LEFS) --gds $(CELL_GDS) --map $(PLATFORM)/sg13g2.map \
	  $(BUILD_FINAL)/$(TOP).def $(TOP) $(BUILD_FINAL)/merged.gds > $(BUILD_FINAL)/gds.log 2>&1 || { tail $(BUILD_FINAL)/gds.log; exit 1; }
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=$(BUILD_FINAL)/merged.gds -rd output=$(BUILD_FINAL)/sealed.gds \
	  >> $(BUILD_FINAL)/gds.log 2>&1 || { tail $(BUILD_FINAL)/gds.log; exit 1; }
	FILL_WINDOW_TARGET=$(FILL_WINDOW_TARGET) python3 flow/gds_fill.py $(BUILD_FINAL)/sealed.gds $(TOP) $@.new >> $(BUILD_FINAL)/gds.log 2>&1 \
	  || { tail $(BUILD_FINAL)/gds.log; exit 1; }
	mv $@.new $@
	@grep -h "cells under\|fill shapes\|window" $(BUILD_FINAL)/gds.log

gds: $(BUILD_FINAL)/$(TOP).gds $(BUILD_FINAL)/layout.png $(BUILD_FINAL)/spares.png

# CHECKS
# The check must pass on the placed design and fail on each bad case, each
# for its own reason.
CHECK_FLOORPLAN = python3 tests/check_floorplan.py --build $(BUILD) --lefs $(LEFS)

check-floorplan: place
	$(CHECK_FLOORPLAN) $(addprefix --settings ,$(PRODUCT_SETTINGS))
	! $(CHECK_FLOORPLAN) $(addprefix --settings ,$(PRODUCT_SETTINGS) tests/cases/wrong_top_layer.tcl) > $(BUILD)/check_bad_settings.log 2>&1
	grep -q "supply top layer TopMetal1" $(BUILD)/check_bad_settings.log
	! $(CHECK_FLOORPLAN) $(addprefix --settings ,$(PRODUCT_SETTINGS)) --def tests/cases/cell_in_halo.def > $(BUILD)/check_bad_def.log 2>&1
	grep -q "1 cells inside the receiver halo" $(BUILD)/check_bad_def.log
	@echo "check-floorplan: the placed design passes and both bad cases fail"

# BOND PAD LOAD
# The constraints must carry at least the bond pad's capacitance, worked from
# its GDS and the kit's extraction rules at their maximum corner, because
# extraction leaves the port nets out. The bad case takes 0.05 pF.
BOND_PAD_LOAD  = python3 tests/bond_pad_load.py --gds $(BOND_GDS) \
                 --tech $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2-extract.tech

BOND_PAD_DIR   = $(OWN_BUILD)/bond_pad

bond-pad-load:
	@mkdir -p $(BOND_PAD_DIR)
	$(BOND_PAD_LOAD) $(FUNC_SDC) $(SHIFT_SDC)
	sed 's/^set bond_pad_load .*/set bond_pad_load 0.05/' $(FUNC_SDC) > $(BOND_PAD_DIR)/bond_pad_low.sdc
	! $(BOND_PAD_LOAD) $(BOND_PAD_DIR)/bond_pad_low.sdc > $(BOND_PAD_DIR)/bond_pad_low.log
	grep -q "takes 0.05 pF, under the worked" $(BOND_PAD_DIR)/bond_pad_low.log
	@echo "bond-pad-load: the constraints pass and the bad case fails"

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so each step
# runs in the resolved build folder with its inputs one level below. The placed
# netlist is proved against the RTL in two steps, through the synthesized
# netlist: the RTL against synthesis with the stages of synthesis as hints,
# then synthesis against placement. Without the hints the first step searched
# the multiplier datapaths for over 40 minutes, so it refuses to start without
# them. The bad case turns one gate of the Farrow filter from NAND into NOR and
# must end as a difference, not as no answer.
EQUIV_DIR  = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(filter-out $(IO_SLOW),$(LIBS_SLOW)) $(EQUIV_DIR)/sg13g2_io_slow.lib
EQUIV_BAD  = tests/cases/equiv_nor_gate.sed

equiv-rtl: $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/rtl/in
	$(call SYNTH_GUIDES_CHECK,$(BUILD)/synth)
	$(EQUIV_PAD_VIEW) $(IO_SLOW) $(EQUIV_DIR)/sg13g2_io_slow.lib
	$(call SYNTH_REF,$(EQUIV_DIR)/rtl/in/ref.v,$(EQUIV_LIBS),$(SYNTH_SOURCES)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(NETLIST) $(EQUIV_DIR)/rtl/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/rtl/in/stages
	$(call EQUIV_FILL,$(EQUIV_JOB),$(EQUIV_DIR)/rtl/job.yaml,$(EQUIV_LIBS))
	cd $(EQUIV_DIR)/rtl && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	tail -2 $(EQUIV_DIR)/rtl/equiv.log

equiv-bad: equiv-rtl
	rm -rf $(EQUIV_DIR)/bad && cp -r $(EQUIV_DIR)/rtl $(EQUIV_DIR)/bad
	sed -f $(EQUIV_BAD) $(NETLIST) > $(EQUIV_DIR)/bad/in/net.v
	! cmp -s $(NETLIST) $(EQUIV_DIR)/bad/in/net.v
	cd $(EQUIV_DIR)/bad && { $(EQUIV_RUN) job.yaml > equiv.log 2>&1; test $$? -eq $(EQUIV_DIFFERS); } \
	  || { tail -30 equiv.log; exit 1; }
	@echo "equiv-bad: the netlist with one gate changed differs from the RTL"

equiv: place equiv-rtl equiv-bad
	rm -rf $(EQUIV_DIR)/layout && mkdir -p $(EQUIV_DIR)/layout/in
	cp $(NETLIST) $(EQUIV_DIR)/layout/in/synth.v
	cp $(EQUIV_DIR)/rtl/in/ref.v.boxes $(EQUIV_DIR)/layout/in/ref.v.boxes
	cp $(BUILD)/place/$(TOP).v $(EQUIV_DIR)/layout/in/net.v
	$(call EQUIV_FILL,$(EQUIV_LAYOUT_JOB),$(EQUIV_DIR)/layout/job.yaml,$(EQUIV_LIBS))
	cd $(EQUIV_DIR)/layout && $(EQUIV_RUN) job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	tail -2 $(EQUIV_DIR)/layout/equiv.log

# EARLY SIGN-OFF
# Each grade's constraints and taps on the placed layout.
early: place
	$(foreach grade,$(GRADES),signoff run signoff/$(grade).toml -j 4 --early $(BUILD)/place/$(TOP).def \
	  --out build/signoff-early/$(grade) &&) true

# GRADE AND PRODUCT DESIGN DESCRIPTIONS
# The 150 MHz grade's design description and the deep-buffer derivative's two
# are written from design.json (make grade-design): the grade's with the first
# clock at 6.66 ns, the derivative's with its SRAM wrapper, macro and define,
# at 8.33 and 6.66 ns. Each must stay equal to what that gives. The bad case
# is design.json with one more RTL file.
.PHONY: grade-design grade-design-check
GRADE_DESIGN   := python3 scripts/grade_design.py
GRADE_DESIGNS  := design_150.json:--period=6.66 design_deep.json:--period=8.33:--deep \
                  design_deep_150.json:--period=6.66:--deep

grade-design:
	$(foreach entry,$(GRADE_DESIGNS),$(GRADE_DESIGN) $(subst :, ,$(wordlist 2,9,$(subst :, :,$(entry)))) --out $(firstword $(subst :, ,$(entry))) &&) true

grade-design-check:
	$(foreach entry,$(GRADE_DESIGNS),$(GRADE_DESIGN) $(subst :, ,$(wordlist 2,9,$(subst :, :,$(entry)))) --out $(firstword $(subst :, ,$(entry))) --check &&) true
	@mkdir -p build/grade_design
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"].append("rtl/extra.sv"); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' build/grade_design/design_extra.json
	! $(GRADE_DESIGN) --period=6.66 --design build/grade_design/design_extra.json --out design_150.json --check \
	  > build/grade_design/extra.log 2>&1
	grep "^grade-design: FAIL, design_150.json differs" build/grade_design/extra.log
	! $(GRADE_DESIGN) --period=8.33 --deep --design build/grade_design/design_extra.json --out design_deep.json --check \
	  > build/grade_design/extra_deep.log 2>&1
	grep "^grade-design: FAIL, design_deep.json differs" build/grade_design/extra_deep.log
	@echo "grade-design-check: PASS, and a design.json with one more file fails for each"

ci-flow: place check-floorplan equiv early

clean-flow:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES) equiv)

# RESET AND SCAN CHECKS
ifeq ($(CONFIG),$(TOP))
DFT_BUILD ?= build/dft
else
DFT_BUILD ?= $(OWN_BUILD)/dft
endif

.PHONY: xcheck scan-sim scan-sim-liberty
ci-flow: xcheck scan-sim scan-sim-liberty

# The four-state runs take the kit's cell models, with the testbench's models
# of the receiver macro and the analog pad.
KIT_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_MODELS := tb/adc_lanes_pkg.sv tb/lvds_rx_model.sv tb/analog_pad_model.sv

# The reset check runs the RTL of the checked design from an unknown state.
# The bad case is a copy of the register file whose soft reset has lost its
# own reset.
XCHECK_RTL   ?= $(filter-out %rtl/lvds_rx.sv,$(CHECK_RTL))
XCHECK_LOG   ?= $(DFT_BUILD)/xcheck/xcheck.log
XCHECK_BENCH  = tests/xcheck/xcheck_tb.sv
XCHECK_BAD    = $(dir $(XCHECK_LOG))unreset

XCHECK_UNRESET       = soft_rst
XCHECK_UNRESET_LABEL = soft reset

# $(call xcheck-run,RTL,LOG)
xcheck-run = $(call SIM_RUN,xcheck_tb,$(CHECK_SIM_DEFINES) $(1) $(BENCH_MODELS) $(XCHECK_BENCH),$(KIT_MODELS)) > $(2) 2>&1

xcheck:
	@mkdir -p $(XCHECK_BAD)
	$(call xcheck-run,$(XCHECK_RTL),$(XCHECK_LOG)) || { grep -v warning $(XCHECK_LOG) | tail -30; exit 1; }
	grep "^xcheck: PASS" $(XCHECK_LOG)
	sed '/^ *$(XCHECK_UNRESET) *<= 1.b0;/d' $(filter %/spi_regs.sv,$(XCHECK_RTL)) > $(XCHECK_BAD)/spi_regs.sv
	! cmp -s $(filter %/spi_regs.sv,$(XCHECK_RTL)) $(XCHECK_BAD)/spi_regs.sv
	! $(call xcheck-run,$(patsubst %/spi_regs.sv,$(XCHECK_BAD)/spi_regs.sv,$(XCHECK_RTL)),$(XCHECK_BAD)/xcheck.log)
	grep -q "ERROR $(XCHECK_UNRESET_LABEL) is x" $(XCHECK_BAD)/xcheck.log
	grep "xcheck: [0-9]* of [0-9]* checks failed" $(XCHECK_BAD)/xcheck.log
	@echo "xcheck: PASS on $(CHECK_DESIGN), and the copy without the reset of $(XCHECK_UNRESET) fails"

# The shift check runs the placed netlist and a copy of it with one link of
# chain 2 cut, which must fail on that chain alone. A revision that has no
# placement of its own runs its final netlist.
ifeq ($(CONFIG),$(PRODUCT_CONFIG))
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v
else
SCAN_NETLIST ?= $(FINAL)/$(TOP).v
endif
SCAN_REPORT  ?= $(BUILD)/stitch/chains.tsv
SCAN_DIR     := $(DFT_BUILD)/scan

# The spare flops are added after stitching with their clock tied low, so
# they are the only flops allowed off the chains. The bad case is the chain
# table without its last flop.
CHAINS = python3 tests/scan/chains.py --netlist $(SCAN_NETLIST) --spares 'spare_*'

$(SCAN_DIR)/chains.args: FORCE
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(@D)
	$(CHAINS) --report $(SCAN_REPORT) --out $@ --cut-chain 2 --cut-netlist $(@D)/cut.v
	sed '$$d' $(SCAN_REPORT) > $(@D)/short.tsv
	! $(CHAINS) --report $(@D)/short.tsv --out $(@D)/short.args > $(@D)/short.log 2>&1
	grep "^chains: 1 flops on no chain, such as $$(tail -1 $(SCAN_REPORT) | cut -f 3 | sed 's/[][$$]/\\&/g')$$" $(@D)/short.log

# $(call scan-shift,NETLIST,LOG)
scan-shift = $(call SIM_RUN,scan_shift_tb,$(1) $(BENCH_MODELS) tests/scan/scan_shift_tb.sv,$(KIT_MODELS)) \
  $$(cat $(SCAN_DIR)/chains.args) > $(2) 2>&1

scan-sim: $(SCAN_DIR)/chains.args
	$(call scan-shift,$(SCAN_NETLIST),$(SCAN_DIR)/stitched.log) || { grep -v warning $(SCAN_DIR)/stitched.log | tail; exit 1; }
	grep "^scan-sim: PASS" $(SCAN_DIR)/stitched.log
	! $(call scan-shift,$(SCAN_DIR)/cut.v,$(SCAN_DIR)/cut.log)
	grep -q "^scan-sim: FAIL, 1 of 4 chains" $(SCAN_DIR)/cut.log
	grep "^scan-sim: chain 2, " $(SCAN_DIR)/cut.log
	@echo "scan-sim: every chain shifts on $(SCAN_NETLIST), and the cut copy fails on chain 2"

# The same bench in Verilator, with cell models written from the Liberty
# views rather than taken from the kit's simulation models.
LIBERTY_DIR  := $(SCAN_DIR)/liberty
SCAN_MACROS  := $(filter %$(SRAM)_slow_1p08V_125C.lib views/%,$(LIBS_SLOW))
SCAN_LIBS    := $(filter-out $(SCAN_MACROS),$(LIBS_SLOW))
VERILATE     := verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique --top-module scan_shift_tb

# $(call verilate-shift,NAME,NETLIST) and $(call run-shift,NAME) into $(LIBERTY_DIR)/NAME.log
verilate-shift = $(VERILATE) -Mdir $(LIBERTY_DIR)/$(1) $(LIBERTY_DIR)/cells.v $(2) tests/scan/scan_shift_tb.sv \
  > $(LIBERTY_DIR)/$(1).build.log 2>&1 || { tail -20 $(LIBERTY_DIR)/$(1).build.log; exit 1; }
run-shift = $(LIBERTY_DIR)/$(1)/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 \
  $$(cat $(SCAN_DIR)/chains.args) > $(LIBERTY_DIR)/$(1).log 2>&1

scan-sim-liberty: $(SCAN_DIR)/chains.args
	@mkdir -p $(LIBERTY_DIR)
	python3 tests/scan/cells.py --netlist $(SCAN_NETLIST) $(addprefix --lib ,$(SCAN_LIBS)) \
	  $(addprefix --macro ,$(SCAN_MACROS)) --out $(LIBERTY_DIR)/cells.v
	$(call verilate-shift,stitched,$(SCAN_NETLIST))
	$(call run-shift,stitched) || { cat $(LIBERTY_DIR)/stitched.log; exit 1; }
	grep "^scan-sim: PASS" $(LIBERTY_DIR)/stitched.log
	$(call verilate-shift,cut,$(SCAN_DIR)/cut.v)
	! $(call run-shift,cut)
	grep -q "^scan-sim: FAIL, 1 of 4 chains" $(LIBERTY_DIR)/cut.log
	grep "^scan-sim: chain 2, " $(LIBERTY_DIR)/cut.log
	@echo "scan-sim-liberty: every chain shifts on $(SCAN_NETLIST), and the cut copy fails on chain 2"

# PROJECT TESTS
# Each test passes only on its exit code and its own pass line. The benches
# build the RTL of the chosen product with its defines, its file list and its
# SRAM model, in a build folder of its own.
TEST_BUILD   := build/ci$(PRODUCT_SUFFIX)
TEST_DEFINES := $(addprefix $(SIM_DEFINE),$(DEFINES))
MODEL_PKG    := model/caramel_model_pkg.sv
UNIT_RTL     := $(filter-out %rtl/lvds_rx.sv %rtl/caramel_rx.sv,$(RTL))
UNIT_MODELS  := tests/unit/cell_models.sv $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: model-test unit-test latency tools-check ci

model-test:
	@mkdir -p $(TEST_BUILD)/model
	$(call SIM_RUN,model_selftest,$(MODEL_PKG) tests/model/model_selftest.sv) > $(TEST_BUILD)/model/model.log 2>&1 \
	  || { tail -20 $(TEST_BUILD)/model/model.log; exit 1; }
	grep -E "^[1-9][0-9]* passed, 0 failed$$" $(TEST_BUILD)/model/model.log

# The unit testbenches time the RTL with no delays, so the SRAM model's
# timing checks are off. The receiver testbench leaves its own gate model
# and enable history without a start value, which a two-state simulator
# sets to zero, so its registers start at zero here too.
UNIT_BENCHES := demod cic rx rx_tie resampler spi_regs

demod_PASS     := ^PASS demod_tb$$
cic_PASS       := ^PASS cic_tb \([0-9]+ comparisons\)$$
cic_SOURCES    := tests/unit/cic_reference.sv
rx_PASS        := ^PASS$$
rx_tie_PASS    := ^PASS rx_tie_tb$$
resampler_PASS := ^PASS resampler_tb$$
spi_regs_PASS  := ^spi_regs_tb PASS \([0-9]+ checks\)$$
rx_OPTIONS     := $(SIM_ZERO_START)

define unit-bench
.PHONY: unit-$(1)
unit-$(1):
	@mkdir -p $(TEST_BUILD)/unit
	$$(call SIM_RUN,$(1)_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $$($(1)_OPTIONS) $(MODEL_PKG) $(UNIT_RTL) $$($(1)_SOURCES) tests/unit/$(1)_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/$(1).log 2>&1 || { grep -v warning $(TEST_BUILD)/unit/$(1).log | tail -20; exit 1; }
	@grep -E "$$($(1)_PASS)" $(TEST_BUILD)/unit/$(1).log \
	  || { grep -v warning $(TEST_BUILD)/unit/$(1).log | tail -20; echo "unit-$(1): no pass line"; exit 1; }
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit-bench,$(bench))))

# The CIC bench must fail on a copy of the CIC whose history rows load a step
# late, with an output word that differs in a cycle of dec_load.
CIC_BAD_RTL := $(patsubst rtl/cic.sv,tests/cases/cic_late_history.sv,$(UNIT_RTL))

.PHONY: unit-cic-bad
unit-cic-bad:
	@mkdir -p $(TEST_BUILD)/unit
	test -n "$(filter tests/cases/cic_late_history.sv,$(CIC_BAD_RTL))"
	! $(call SIM_RUN,cic_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $(MODEL_PKG) $(CIC_BAD_RTL) $(cic_SOURCES) tests/unit/cic_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/cic_bad.log 2>&1
	grep -m 3 "cic_tb: order 3 cycle [0-9]* phase24 [0-9]* dec_load 1: stream [0-9]* is .*, reference" $(TEST_BUILD)/unit/cic_bad.log
	! grep -q "^PASS cic_tb" $(TEST_BUILD)/unit/cic_bad.log
	@echo "unit-cic-bad: the CIC bench fails on the late history rows"

# SURVIVING MUTANTS
# Each copy under tests/cases/ holds one mutant that the chip testbench lets
# through. Its unit testbench must fail on it with the line given here.
BAD_UNITS := step_back window_bit nco_phase stale_word delay_held

step_back_RTL   := rtl/lane_rx.sv
step_back_CASE  := tests/cases/lane_rx_no_step_back.sv
step_back_BENCH := rx
step_back_LINE  := ^FAIL: channel 6 cycle [0-9]+ word [0-9a-f]+ expected [0-9a-f]+$$

window_bit_RTL   := rtl/lane_rx.sv
window_bit_CASE  := tests/cases/lane_rx_window_bit.sv
window_bit_BENCH := rx_tie
window_bit_LINE  := ^FAIL: case [1-4], lane 2 settled [0-9]+ cycles after the start, before three windows

nco_phase_RTL   := rtl/nco.sv
nco_phase_CASE  := tests/cases/nco_early_phase.sv
nco_phase_BENCH := demod
nco_phase_LINE  := ^N=[345] cycle [0-9]+ stream [0-9]+: got -?[0-9]+, expected -?[0-9]+$$

stale_word_RTL   := rtl/word_align.sv
stale_word_CASE  := tests/cases/word_align_stale_word.sv
stale_word_BENCH := rx
stale_word_LINE  := ^FAIL: channel 5 gave [0-9a-f]+ while off or re-acquiring

delay_held_RTL   := rtl/skew_buf.sv
delay_held_CASE  := tests/cases/skew_buf_delay_held.sv
delay_held_BENCH := rx
delay_held_LINE  := ^FAIL: skew y 000 expected [0-9a-f]+ at cycle

define unit-bad
.PHONY: unit-$(1)-bad
unit-$(1)-bad:
	@mkdir -p $(TEST_BUILD)/unit
	test -n "$$(filter $$($(1)_CASE),$$(patsubst $$($(1)_RTL),$$($(1)_CASE),$(UNIT_RTL)))"
	! $$(call SIM_RUN,$$($(1)_BENCH)_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $$($$($(1)_BENCH)_OPTIONS) $(MODEL_PKG) \
	  $$(patsubst $$($(1)_RTL),$$($(1)_CASE),$(UNIT_RTL)) $$($$($(1)_BENCH)_SOURCES) tests/unit/$$($(1)_BENCH)_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/$(1)_bad.log 2>&1
	grep -m 3 -E "$$($(1)_LINE)" $(TEST_BUILD)/unit/$(1)_bad.log
	! grep -q -E "$$($$($(1)_BENCH)_PASS)" $(TEST_BUILD)/unit/$(1)_bad.log
	@echo "unit-$(1)-bad: the $$($(1)_BENCH) bench fails on $$($(1)_CASE)"
endef
$(foreach case,$(BAD_UNITS),$(eval $(call unit-bad,$(case))))

# The rx bench must also fail on a skew buffer that reads in every slot 1,
# whose SRAM then sees accesses at edges that the channel gate stops.
READ_ALWAYS_RTL := $(TEST_BUILD)/unit/skew_buf_read_always.sv

.PHONY: unit-read_always-bad
unit-read_always-bad:
	@mkdir -p $(TEST_BUILD)/unit
	sed -f tests/cases/skew_buf_read_always.sed rtl/skew_buf.sv > $(READ_ALWAYS_RTL)
	! cmp -s rtl/skew_buf.sv $(READ_ALWAYS_RTL)
	! $(call SIM_RUN,rx_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $(rx_OPTIONS) $(MODEL_PKG) \
	  $(patsubst rtl/skew_buf.sv,$(READ_ALWAYS_RTL),$(UNIT_RTL)) tests/unit/rx_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/read_always_bad.log 2>&1
	grep -m 3 -E "^FAIL: SRAM enabled at cycle [0-9]+ while the channel clock is stopped$$" $(TEST_BUILD)/unit/read_always_bad.log
	! grep -q -E "$(rx_PASS)" $(TEST_BUILD)/unit/read_always_bad.log
	@echo "unit-read_always-bad: the rx bench fails on a skew buffer that reads while its channel clock is stopped"

# The register file bench must fail on an SRAM_ADDR that drops the top bit
# of its word address. That bench ends with its verdict line and no error
# exit, so the lines of its log decide.
ADDRESS_BIT_RTL := $(TEST_BUILD)/unit/spi_regs_address_bit.sv

.PHONY: unit-address_bit-bad
unit-address_bit-bad:
	@mkdir -p $(TEST_BUILD)/unit
	sed -f tests/cases/spi_regs_address_bit.sed rtl/spi_regs.sv > $(ADDRESS_BIT_RTL)
	! cmp -s rtl/spi_regs.sv $(ADDRESS_BIT_RTL)
	$(call SIM_RUN,spi_regs_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $(MODEL_PKG) \
	  $(patsubst rtl/spi_regs.sv,$(ADDRESS_BIT_RTL),$(UNIT_RTL)) tests/unit/spi_regs_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/address_bit_bad.log 2>&1 || true
	grep -m 3 "^ERROR SRAM_ADDR .*: got 0x[0-9a-f]*, expected 0x[0-9a-f]*" $(TEST_BUILD)/unit/address_bit_bad.log
	grep "^spi_regs_tb FAIL" $(TEST_BUILD)/unit/address_bit_bad.log
	! grep -q -E "$(spi_regs_PASS)" $(TEST_BUILD)/unit/address_bit_bad.log
	@echo "unit-address_bit-bad: the register file bench fails on an SRAM_ADDR without its top address bit"

# The rx bench must also fail on a write pointer that wraps at half the
# buffer, which is 512 words in the derivative and 256 in the base product.
HALF_WRAP_RTL := $(TEST_BUILD)/unit/skew_buf_half_wrap.sv

.PHONY: unit-half_wrap-bad
unit-half_wrap-bad:
	@mkdir -p $(TEST_BUILD)/unit
	sed -f tests/cases/skew_buf_half_wrap.sed rtl/skew_buf.sv > $(HALF_WRAP_RTL)
	! cmp -s rtl/skew_buf.sv $(HALF_WRAP_RTL)
	! $(call SIM_RUN,rx_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $(rx_OPTIONS) $(MODEL_PKG) \
	  $(patsubst rtl/skew_buf.sv,$(HALF_WRAP_RTL),$(UNIT_RTL)) tests/unit/rx_tb.sv,$(UNIT_MODELS)) \
	  > $(TEST_BUILD)/unit/half_wrap_bad.log 2>&1
	grep -m 3 -E "^FAIL: skew y [0-9a-f]+ expected [0-9a-f]+ at cycle [0-9]+$$" $(TEST_BUILD)/unit/half_wrap_bad.log
	! grep -q -E "$(rx_PASS)" $(TEST_BUILD)/unit/half_wrap_bad.log
	@echo "unit-half_wrap-bad: the rx bench fails on a write pointer that wraps at half the buffer"


# RELEASE 2.0 UNITS
# The skew buffer, the CIC and the resampler with its Farrow filter each run
# beside release 2.0's module, renamed, on the same inputs, which follow the
# chip's slot and decimation schedules, and every output is compared in every
# cycle. Each bad case moves or changes one output register of the present
# module (the skew buffer's sample a cycle late, dec_load a cycle late, a bit
# of the Farrow filter's output word), and a run of 3000 cycles must fail the
# bench's count of the cases it covered. Release 2.0's modules take release
# 2.0's package and SRAM model. At the deep depth the skew buffer is compared
# on inputs where both products agree: delays to 480, addresses below 512,
# and a datapath reset before the write pointer passes 512 words, so that an
# address holds the same sample in both. All bad cases fail at both depths.
COMPARE_DIR   := $(TEST_BUILD)/compare
REF_SRAM      := RM_IHPSG13_1P_512x16_c2_bm_bist
REF_MODELS    := $(UNIT_MODELS) $(filter-out $(UNIT_MODELS),$(KIT)/sg13g2_sram/verilog/$(REF_SRAM).v)
COMPARE_REF   := $(COMPARE_DIR)/reference.sv
COMPARE_UNITS := skew_buf cic resampler

skew_buf_COMPARE_RTL  := rtl/skew_buf.sv
skew_buf_COMPARE_BAD  := tests/cases/skew_buf_late_output.sed
cic_COMPARE_RTL       := rtl/cic.sv
cic_COMPARE_BAD       := tests/cases/cic_late_load.sed
resampler_COMPARE_RTL := rtl/farrow.sv
resampler_COMPARE_BAD := tests/cases/farrow_output_bit.sed
skew_buf_COMPARE_FEW  := skew_buf_compare_tb: slot [0-2] lacks
cic_COMPARE_FEW       := cic_compare_tb: order [345]: only [0-9]* loads
resampler_COMPARE_FEW := resampler_compare_tb: too few

# $(call compare-run,UNIT,RTL,LOG)
compare-run = $(call SIM_RUN,$(1)_compare_tb,$(SIM_NO_SPECIFY) $(TEST_DEFINES) $(2) $(COMPARE_REF) tests/compare/$(1)_compare_tb.sv,$(REF_MODELS)) > $(3) 2>&1

.PHONY: compare-reference
compare-reference:
	@mkdir -p $(COMPARE_DIR)
	python3 tests/ports/reference_rtl.py --commit $(PORTS_REF) --prefix r20_ --skip rtl/caramel_rx.sv --out $(COMPARE_REF)

define compare-bench
.PHONY: compare-$(1) compare-$(1)-bad
compare-$(1): compare-reference
	$$(call compare-run,$(1),$(UNIT_RTL),$(COMPARE_DIR)/$(1).log) || { grep -v -i warning $(COMPARE_DIR)/$(1).log | tail -20; exit 1; }
	@grep -E "^PASS $(1)_compare_tb \([0-9]+ comparisons\)$$$$" $(COMPARE_DIR)/$(1).log \
	  || { grep -v -i warning $(COMPARE_DIR)/$(1).log | tail -20; echo "compare-$(1): no pass line"; exit 1; }

compare-$(1)-bad: compare-reference
	@mkdir -p $(COMPARE_DIR)/$(1)_bad
	sed -f $$($(1)_COMPARE_BAD) $$($(1)_COMPARE_RTL) > $(COMPARE_DIR)/$(1)_bad/$$(notdir $$($(1)_COMPARE_RTL))
	! cmp -s $$($(1)_COMPARE_RTL) $(COMPARE_DIR)/$(1)_bad/$$(notdir $$($(1)_COMPARE_RTL))
	! $$(call compare-run,$(1),$$(patsubst $$($(1)_COMPARE_RTL),$(COMPARE_DIR)/$(1)_bad/$$(notdir $$($(1)_COMPARE_RTL)),$(UNIT_RTL)),$(COMPARE_DIR)/$(1)_bad.log)
	grep -m 1 "^$(1)_compare_tb: MISMATCH" $(COMPARE_DIR)/$(1)_bad.log
	! grep -q "^PASS $(1)_compare_tb" $(COMPARE_DIR)/$(1)_bad.log
	! $$(call compare-run,$(1),$(UNIT_RTL) +cycles=3000,$(COMPARE_DIR)/$(1)_short.log)
	grep -m 1 "$$($(1)_COMPARE_FEW)" $(COMPARE_DIR)/$(1)_short.log
	@echo "compare-$(1)-bad: the comparison fails on $$($(1)_COMPARE_BAD) and on a run too short for its cases"
endef
$(foreach unit,$(COMPARE_UNITS),$(eval $(call compare-bench,$(unit))))

unit-test: $(addprefix unit-,$(UNIT_BENCHES)) unit-cic-bad $(foreach case,$(BAD_UNITS),unit-$(case)-bad) unit-read_always-bad \
           unit-half_wrap-bad unit-address_bit-bad \
           $(addprefix compare-,$(COMPARE_UNITS)) $(addsuffix -bad,$(addprefix compare-,$(COMPARE_UNITS)))

# PORTS AGAINST THE REFERENCE RTL
# The two-chip bench runs the present RTL beside release 2.0's, with every
# module and package renamed, on the same pins, and compares every output
# port in every cycle. The bad case holds the DPLL's phase step for more than
# one cycle. Release 2.0 has the base product's depth, so the derivative is
# compared on what both share: INFO but its depth field, which the bench
# checks against PORTS_WORDS, delays to 480, and SRAM words below 512 that
# hold the same sample or register-port write in both chips.
# The scan_en case failed against release 1.2 (design review, finding 31).
# Against release 2.0 it passes, because both take scan_en into the same
# clock gates, but it stays out of ports-test, since the interface holds
# scan_en low in functional use and a retimed design may load other
# registers while it is high.
PORTS_REF   := 9c63320
PORTS_DIR   := $(TEST_BUILD)/ports
PORTS_RTL   := $(filter-out %rtl/lvds_rx.sv,$(RTL))
PORTS_SEEDS := 1 2 3 4
PORTS_BAD   := tests/cases/dpll_adjust_held.sed
PORTS_WORDS := $(if $(filter deep,$(PRODUCT)),1024,512)
PORTS_MODELS := $(KIT_MODELS) $(filter-out $(KIT_MODELS),$(KIT)/sg13g2_sram/verilog/$(REF_SRAM).v)

# $(call ports-run,RTL,PLUSARGS,LOG)
# A +words among the PLUSARGS comes first, so it stands.
ports-run = $(call SIM_RUN,ports_tb,$(TEST_DEFINES) $(1) $(PORTS_DIR)/reference.sv $(BENCH_MODELS) tests/ports/ports_tb.sv,$(PORTS_MODELS)) $(2) +words=$(PORTS_WORDS) > $(3) 2>&1

.PHONY: ports-reference ports-random ports-test-mode ports-bad ports-scan-en ports-test
ports-reference:
	@mkdir -p $(PORTS_DIR)
	python3 tests/ports/reference_rtl.py --commit $(PORTS_REF) --prefix r20_ --out $(PORTS_DIR)/reference.sv

ports-random: ports-reference
	@for seed in $(PORTS_SEEDS); do \
	  $(call ports-run,$(PORTS_RTL),+case=random +seed=$$seed +operations=300,$(PORTS_DIR)/random_$$seed.log) \
	    || { grep -v -i warning $(PORTS_DIR)/random_$$seed.log | tail -20; exit 1; }; \
	  grep "^ports_tb: case" $(PORTS_DIR)/random_$$seed.log; \
	  grep -q "^PASS ports_tb" $(PORTS_DIR)/random_$$seed.log || exit 1; \
	done

ports-test-mode: ports-reference
	$(call ports-run,$(PORTS_RTL),+case=test_mode,$(PORTS_DIR)/test_mode.log) \
	  || { grep -v -i warning $(PORTS_DIR)/test_mode.log | tail -20; exit 1; }
	grep "^PASS ports_tb" $(PORTS_DIR)/test_mode.log

ports-bad: ports-reference
	sed -f $(PORTS_BAD) rtl/dpll.sv > $(PORTS_DIR)/dpll_bad.sv
	! cmp -s rtl/dpll.sv $(PORTS_DIR)/dpll_bad.sv
	! $(call ports-run,$(patsubst rtl/dpll.sv,$(PORTS_DIR)/dpll_bad.sv,$(PORTS_RTL)),+case=random +seed=1 +operations=20,$(PORTS_DIR)/bad.log)
	grep -m 1 "^ports_tb: MISMATCH" $(PORTS_DIR)/bad.log
	! grep -q "^PASS ports_tb" $(PORTS_DIR)/bad.log
	@echo "ports-bad: the two-chip bench fails on a phase step held past its cycle"

# The depth check must fail where the bench is told the other product's
# depth. At the deep depth the shared-word check must fail on register-port
# accesses at any address below 512 (+unshared). The base product shares
# every word with release 2.0, so that check and its bad case are the deep
# depth's alone.
PORTS_OTHER_WORDS := $(if $(filter deep,$(PRODUCT)),512,1024)

.PHONY: ports-depth-bad ports-shared-bad
ports-depth-bad: ports-reference
	! $(call ports-run,$(PORTS_RTL),+case=random +seed=1 +operations=1 +words=$(PORTS_OTHER_WORDS),$(PORTS_DIR)/depth_bad.log)
	grep -m 1 "ports_tb: INFO depth field" $(PORTS_DIR)/depth_bad.log
	! grep -q "^PASS ports_tb" $(PORTS_DIR)/depth_bad.log
	@echo "ports-depth-bad: the two-chip bench fails when told $(PORTS_OTHER_WORDS) words"

ports-shared-bad: ports-reference
	test "$(PRODUCT)" = deep
	! $(call ports-run,$(PORTS_RTL),+case=random +seed=1 +operations=40 +unshared,$(PORTS_DIR)/shared_bad.log)
	grep -m 1 "ports_tb: SRAM .* a word the products do not share" $(PORTS_DIR)/shared_bad.log
	! grep -q "^PASS ports_tb" $(PORTS_DIR)/shared_bad.log
	@echo "ports-shared-bad: the two-chip bench fails on SRAM accesses to words that the products do not share"

ports-scan-en: ports-reference
	$(call ports-run,$(PORTS_RTL),+case=scan_en_functional +scan_en_cycles=1,$(PORTS_DIR)/scan_en.log) \
	  || { grep -m 5 "^ports_tb: MISMATCH" $(PORTS_DIR)/scan_en.log; grep "^ports_tb: case" $(PORTS_DIR)/scan_en.log; exit 1; }
	grep "^PASS ports_tb" $(PORTS_DIR)/scan_en.log

# SLOT PHASES
# The cases of design review finding 35 are a CH_EN write landing in each
# slot phase, channel on and off, an SPI SRAM read and write pending in each,
# and both around a rephase that moves the grid. CTRL.SOFT_RST set and
# cleared in each slot phase is a case of its own. The bench times each write
# on the reference's slot counter and fails if a case never hit a phase. The
# bad cases change a bit of the skew buffer's output register, which every
# case must see at the ports, and leave out phase 2 or all but one rephase
# trial of each kind, which the phase count must refuse. All of them run at
# both depths.
PORTS_PHASES    := ch_en_phase sram_phase rephase soft_reset_phase
PORTS_PHASE_BAD := tests/cases/skew_buf_output_bit.sed
PORTS_SHORT     := ch_en_phase:+phases=2:CH_EN.on.to.off sram_phase:+phases=2:SRAM.read.requested \
                   rephase:+attempts=1:SRAM.write.across.a.rephase soft_reset_phase:+phases=2:soft.reset.set

.PHONY: ports-phases ports-phases-bad
ports-phases: ports-reference
	@for case in $(PORTS_PHASES); do \
	  $(call ports-run,$(PORTS_RTL),+case=$$case,$(PORTS_DIR)/$$case.log) \
	    || { grep -v -i warning $(PORTS_DIR)/$$case.log | tail -20; exit 1; }; \
	  grep "^ports_tb: .*: slot phase 0 hit" $(PORTS_DIR)/$$case.log; \
	  grep "^ports_tb: case" $(PORTS_DIR)/$$case.log; \
	  grep -q "^PASS ports_tb" $(PORTS_DIR)/$$case.log || exit 1; \
	done

ports-phases-bad: ports-reference
	sed -f $(PORTS_PHASE_BAD) rtl/skew_buf.sv > $(PORTS_DIR)/skew_buf_bad.sv
	! cmp -s rtl/skew_buf.sv $(PORTS_DIR)/skew_buf_bad.sv
	@for case in $(PORTS_PHASES); do \
	  ! $(call ports-run,$(patsubst rtl/skew_buf.sv,$(PORTS_DIR)/skew_buf_bad.sv,$(PORTS_RTL)),+case=$$case,$(PORTS_DIR)/$${case}_bad.log) \
	    || { echo "ports-phases-bad: case $$case passed on the changed skew buffer"; exit 1; }; \
	  grep -m 1 "^ports_tb: MISMATCH" $(PORTS_DIR)/$${case}_bad.log || exit 1; \
	  ! grep -q "^PASS ports_tb" $(PORTS_DIR)/$${case}_bad.log || exit 1; \
	done
	@for short in $(PORTS_SHORT); do \
	  case=$${short%%:*}; rest=$${short#*:}; limit=$${rest%%:*}; kind=$$(echo $${rest#*:} | tr . ' '); \
	  ! $(call ports-run,$(PORTS_RTL),+case=$$case $$limit,$(PORTS_DIR)/$${case}_short.log) \
	    || { echo "ports-phases-bad: case $$case passed with $$limit"; exit 1; }; \
	  grep -m 1 "ports_tb: $$kind never hit slot phase [0-2]" $(PORTS_DIR)/$${case}_short.log || exit 1; \
	done
	@echo "ports-phases-bad: every slot phase case fails on a bit of the skew buffer's output, and with a phase left out"

ports-test: ports-random ports-test-mode ports-bad ports-depth-bad $(if $(filter deep,$(PRODUCT)),ports-shared-bad) \
            ports-phases ports-phases-bad

# SRAM ACCESSES AGAINST RELEASE 2.0
# The same bench, with release 2.0 as the reference, also compares every SRAM
# access by its cycle, address and write data, so that an access made while
# release 2.0's channel clock was stopped is a difference. The deep buffer's
# addresses are compared modulo 512, since its write pointers run to 1023.
# The bad case reads in every slot 1, also while the channel is off.
SRAM_REF     := 9c63320
SRAM_DIR     := $(TEST_BUILD)/ports_sram
SRAM_CHECK   := tests/ports/sram_access_check.sv
SRAM_BAD     := tests/cases/skew_buf_read_always.sed
SRAM_PASS    := ^PASS sram_access_check$$

# $(call sram-run,RTL,PLUSARGS,LOG)
sram-run = $(call SIM_RUN,ports_tb,$(TEST_DEFINES) $(1) $(SRAM_DIR)/reference.sv $(BENCH_MODELS) tests/ports/ports_tb.sv $(SRAM_CHECK),$(PORTS_MODELS)) $(2) +words=$(PORTS_WORDS) > $(3) 2>&1

.PHONY: sram-reference sram-access sram-access-bad
sram-reference:
	@mkdir -p $(SRAM_DIR)
	python3 tests/ports/reference_rtl.py --commit $(SRAM_REF) --prefix r20_ --out $(SRAM_DIR)/reference.sv

sram-access: sram-reference
	@for run in "random +seed=1 +operations=300" "random +seed=2 +operations=300" "test_mode"; do \
	  log=$(SRAM_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' _).log; \
	  $(call sram-run,$(PORTS_RTL),$$(echo +case=$$run),$$log) || { grep -v -i warning $$log | tail -20; exit 1; }; \
	  grep "^sram_access_check: [0-9]" $$log; \
	  grep -q "^PASS ports_tb" $$log && grep -q -E "$(SRAM_PASS)" $$log || { grep -m 5 DIFFERENCE $$log; exit 1; }; \
	done

sram-access-bad: sram-reference
	sed -f $(SRAM_BAD) rtl/skew_buf.sv > $(SRAM_DIR)/skew_buf_bad.sv
	! cmp -s rtl/skew_buf.sv $(SRAM_DIR)/skew_buf_bad.sv
	$(call sram-run,$(patsubst rtl/skew_buf.sv,$(SRAM_DIR)/skew_buf_bad.sv,$(PORTS_RTL)),+case=random +seed=1 +operations=20,$(SRAM_DIR)/bad.log) \
	  || { grep -v -i warning $(SRAM_DIR)/bad.log | tail -20; exit 1; }
	grep -m 3 "^sram_access_check: DIFFERENCE channel [0-7] .*: read .*, none in the reference" $(SRAM_DIR)/bad.log
	! grep -q -E "$(SRAM_PASS)" $(SRAM_DIR)/bad.log
	@echo "sram-access-bad: the access check fails on a skew buffer that reads while its channel is off"

# Survivors of the chip bench's mutant draw that the project's own checks
# catch: the soft reset's next-cycle clear stuck low fails the SRAM access
# comparison, and the pointers' enable inverted fails the skew buffer's
# comparison with release 2.0.
.PHONY: survivors
survivors: sram-reference compare-reference
	@mkdir -p $(SRAM_DIR)/survivors
	sed -f tests/cases/dp_clear_stuck.sed rtl/caramel_rx.sv > $(SRAM_DIR)/survivors/caramel_rx.sv
	! cmp -s rtl/caramel_rx.sv $(SRAM_DIR)/survivors/caramel_rx.sv
	$(call sram-run,$(patsubst rtl/caramel_rx.sv,$(SRAM_DIR)/survivors/caramel_rx.sv,$(PORTS_RTL)),+case=random +seed=1 +operations=300,$(SRAM_DIR)/survivors/dp_clear.log) \
	  || { grep -v -i warning $(SRAM_DIR)/survivors/dp_clear.log | tail -20; exit 1; }
	grep -m 3 "^sram_access_check: DIFFERENCE" $(SRAM_DIR)/survivors/dp_clear.log
	! grep -q -E "$(SRAM_PASS)" $(SRAM_DIR)/survivors/dp_clear.log
	sed -f tests/cases/skew_buf_enable_inverted.sed rtl/skew_buf.sv > $(SRAM_DIR)/survivors/skew_buf.sv
	! cmp -s rtl/skew_buf.sv $(SRAM_DIR)/survivors/skew_buf.sv
	! $(call compare-run,skew_buf,$(patsubst rtl/skew_buf.sv,$(SRAM_DIR)/survivors/skew_buf.sv,$(UNIT_RTL)),$(SRAM_DIR)/survivors/enable.log)
	grep -m 1 "^skew_buf_compare_tb: MISMATCH" $(SRAM_DIR)/survivors/enable.log
	@echo "survivors: the SRAM access comparison fails on the stuck soft-reset clear, and the skew buffer comparison on the inverted enable"

# The latency bench runs the RTL of the checked design, with the models that
# its file list names. The bad case takes the frame clock through eight
# synchroniser stages instead of two, six cycles more than the design.
ifeq ($(CONFIG),$(TOP))
LATENCY_DIR ?= $(TEST_BUILD)/latency
else
LATENCY_DIR ?= $(OWN_BUILD)/latency
endif
LATENCY_RTL := $(filter-out %rtl/lvds_rx.sv,$(CHECK_RTL))

# $(call latency-run,RTL,LOG)
latency-run = $(call SIM_RUN,latency_tb,$(CHECK_SIM_DEFINES) $(SIM_FILE_LIST) tests/latency/latency_tb.f $(1) tests/latency/latency_tb.sv) > $(2) 2>&1

latency:
	@mkdir -p $(LATENCY_DIR)
	@for file in $(LATENCY_RTL); do test -f $$file || { echo "latency: $$file is missing"; exit 1; }; done
	$(call latency-run,$(LATENCY_RTL),$(LATENCY_DIR)/latency.log) || { grep -v warning $(LATENCY_DIR)/latency.log | tail -20; exit 1; }
	grep "^LATENCY PASS$$" $(LATENCY_DIR)/latency.log
	grep "^worst pad edge" $(LATENCY_DIR)/latency.log
	! $(call latency-run,$(patsubst %/sync_2ff.sv,tests/cases/sync_2ff_slow.sv,$(LATENCY_RTL)),$(LATENCY_DIR)/slow_sync.log)
	grep "^LATENCY FAIL$$" $(LATENCY_DIR)/slow_sync.log
	grep "^worst pad edge" $(LATENCY_DIR)/slow_sync.log
	@echo "latency: PASS on $(CHECK_DESIGN), and the slow synchroniser fails"

# TESTBENCH AT THE 150 MHZ GRADE
# The chip testbench's twelve runs and its test-mode run at a core period of
# 6.66 ns, built with Verilator's options as sign-off builds it, four at a time. A run
# passes on its exit code, BENCH PASS as its last line and no error. The
# workload must give 1280 Mb/s times 8.33 / 6.66, which is 1601.0 Mb/s,
# within half a frame of its 40-period window (4 x 8.33 / 6.66 = 5.0 Mb/s).
# The bad cases are the testbench with its frame clock held at the 800 ns of
# the 8.33 ns grade, whose workload must fail, and the workload run at 8.33 ns,
# whose 1280 Mb/s the rate check must refuse.
GRADE_PERIOD := 6.66
GRADE_DIR    := $(TEST_BUILD)/bench_150
GRADE_BAD    := tests/cases/bench_frame_800ns.sed
# A plusargs entry other than +test=NAME becomes a run that the testbench
# does not know, and fails.
GRADE_RUNS   := $(shell python3 -c 'import json, re, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                  print(" ".join(run[6:] if re.fullmatch(r"\+test=\w+", run) else "unknown" for run in runs))' $(DESIGN)) scan
BENCH_RTL    := $(filter-out %rtl/lvds_rx.sv,$(RTL))
BENCH_TB     := $(shell cat tb/caramel_rx_tb.f)
BENCH_CELLS  := tb/pad_models.sv tb/analog_pad_model.sv $(UNIT_MODELS)
VERILATE_TB  := $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                -DFUNCTIONAL --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
                --top-module caramel_rx_tb

# $(call verilate-tb,DIR,TESTBENCH FILES) builds DIR/Vcaramel_rx_tb
verilate-tb = mkdir -p $(1) && $(VERILATE_TB) -Mdir $(1) $(BENCH_RTL) $(BENCH_CELLS) $(2) > $(1)/build.log 2>&1 \
  || { grep -v -i warning $(1)/build.log | tail -20; exit 1; }

# $(call tb-runs,BINARY,LOG DIR,PERIOD,RUNS), each run's log and exit code into LOG DIR
tb-runs = mkdir -p $(2) && rm -f $(2)/*.log $(2)/*.status && \
  printf '%s\n' $(4) | xargs -P 4 -I RUN sh -c \
    '$(1) +verilator+seed+1 +test=RUN +period_ns=$(3) > $(2)/RUN.log 2>&1; echo $$? > $(2)/RUN.status'

# $(call tb-verdict,LOG DIR,PERIOD,RUNS) prints one line a run and the verdict
define tb-verdict
failed=""; \
for run in $(3); do \
  last=$$(grep -v '^- ' $(1)/$$run.log | tail -n 1); \
  if [ "$$(cat $(1)/$$run.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|^%Error|Assertion failed' $(1)/$$run.log; then \
    echo "run $$run: PASS"; \
  else \
    echo "run $$run: FAIL, exit $$(cat $(1)/$$run.status), $$(grep -m 1 ERROR $(1)/$$run.log | cut -c1-160)"; \
    failed="$$failed $$run"; \
  fi; \
done; \
rate=$$(sed -n 's/^FIGURE out_mbps //p' $(1)/workload.log); \
awk -v rate="$$rate" -v period=$(2) 'BEGIN { \
  expected = 1280 * 8.33 / period; margin = 4 * 8.33 / period; \
  verdict = (rate != "" && rate >= expected - margin && rate <= expected + margin) ? "PASS" : "FAIL"; \
  printf "out_mbps %s at %s ns: %s, expected %.1f to %.1f\n", rate == "" ? "missing" : rate, period, verdict, \
    expected - margin, expected + margin; \
  exit verdict != "PASS" }' || failed="$$failed out_mbps"; \
if [ -n "$$failed" ]; then echo "bench at $(2) ns: FAIL:$$failed"; exit 1; fi; \
echo "bench at $(2) ns: PASS, $(words $(3)) runs"
endef

$(GRADE_DIR)/good/Vcaramel_rx_tb: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) tb/caramel_rx_tb.f
	$(call verilate-tb,$(@D),$(BENCH_TB))

$(GRADE_DIR)/frame_800ns/Vcaramel_rx_tb: $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) tb/caramel_rx_tb.f $(GRADE_BAD)
	mkdir -p $(@D)
	sed -f $(GRADE_BAD) tb/caramel_rx_tb.sv > $(@D)/caramel_rx_tb.sv
	! cmp -s tb/caramel_rx_tb.sv $(@D)/caramel_rx_tb.sv
	$(call verilate-tb,$(@D),$(patsubst tb/caramel_rx_tb.sv,$(@D)/caramel_rx_tb.sv,$(BENCH_TB)))

.PHONY: bench-150 bench-150-bad bench-150-test
bench-150: $(GRADE_DIR)/good/Vcaramel_rx_tb
	$(call tb-runs,$<,$(GRADE_DIR)/runs,$(GRADE_PERIOD),$(GRADE_RUNS))
	@$(call tb-verdict,$(GRADE_DIR)/runs,$(GRADE_PERIOD),$(GRADE_RUNS))

bench-150-bad: $(GRADE_DIR)/good/Vcaramel_rx_tb $(GRADE_DIR)/frame_800ns/Vcaramel_rx_tb
	$(call tb-runs,$(GRADE_DIR)/frame_800ns/Vcaramel_rx_tb,$(GRADE_DIR)/frame_800ns/runs,$(GRADE_PERIOD),workload)
	! ( $(call tb-verdict,$(GRADE_DIR)/frame_800ns/runs,$(GRADE_PERIOD),workload) ) > $(GRADE_DIR)/frame_800ns/verdict.log
	grep -x "bench at $(GRADE_PERIOD) ns: FAIL: workload" $(GRADE_DIR)/frame_800ns/verdict.log
	$(call tb-runs,$<,$(GRADE_DIR)/slow_rate,8.33,workload)
	grep -x "BENCH PASS" $(GRADE_DIR)/slow_rate/workload.log
	! ( $(call tb-verdict,$(GRADE_DIR)/slow_rate,$(GRADE_PERIOD),workload) ) > $(GRADE_DIR)/slow_rate/verdict.log
	grep "^out_mbps 1280.0 at $(GRADE_PERIOD) ns: FAIL" $(GRADE_DIR)/slow_rate/verdict.log
	grep -x "bench at $(GRADE_PERIOD) ns: FAIL: out_mbps" $(GRADE_DIR)/slow_rate/verdict.log
	@echo "bench-150-bad: the frame clock held at 800 ns fails the workload, and 1280 Mb/s fails the rate check"

bench-150-test: bench-150 bench-150-bad

# TESTBENCH AGAINST RELEASE 3.0
# At the base depth the chip testbench must print what release 3.0's printed,
# line for line, at both grades' periods, apart from the new delay_max_samples
# figure of the delays run, which must read 480. make bench-logs-reference
# builds release 3.0's testbench and RTL from an archive of its commit and
# writes their logs into tests/cases/bench_release_3_0, where they are
# committed. make bench-base-compare builds the present testbench on the base
# RTL, whatever PRODUCT says, and compares each run's log with them. The bad
# case is the present testbench with one note of the delays run changed.
BENCH_REF_COMMIT  := fe94bd4
BENCH_REF_LOGS    := tests/cases/bench_release_3_0
BENCH_REF_BUILD   := $(TEST_BUILD)/bench_release_3_0
BENCH_REF_SOURCE  := $(BENCH_REF_BUILD)/source
BENCH_BASE_BUILD  := $(TEST_BUILD)/bench_base
BENCH_PERIODS     := 8.33 6.66
BENCH_LOGS        := python3 scripts/bench_logs.py
BENCH_BASE_RUNS   := $(shell python3 -c 'import json; print(" ".join(run[6:] for run in json.load(open("design.json"))["bench"]["plusargs"]))') scan
BENCH_BASE_SRAMS  := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                     $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_BASE_CELLS   = $(1)tb/pad_models.sv $(1)tb/analog_pad_model.sv $(1)tests/unit/cell_models.sv $(BENCH_BASE_SRAMS)
BENCH_BAD_NOTE    := s/note("delays: 0, 1, 2, 17, /note("delays: 0, 1, 2, 18, /

# $(call bench-base-runs,BINARY,BUILD DIR) runs every base run at both periods
bench-base-runs = $(foreach period,$(BENCH_PERIODS),$(call tb-runs,$(1),$(2)/$(period),$(period),$(BENCH_BASE_RUNS)) &&) true

.PHONY: bench-logs-reference bench-base-compare bench-base-compare-bad bench-base-test
bench-logs-reference: BENCH_RTL = $(addprefix $(BENCH_REF_SOURCE)/,$(shell $(BENCH_LOGS) list $(BENCH_REF_COMMIT) rtl))
bench-logs-reference: BENCH_CELLS = $(call BENCH_BASE_CELLS,$(BENCH_REF_SOURCE)/)
bench-logs-reference:
	rm -rf $(BENCH_REF_BUILD) && mkdir -p $(BENCH_REF_SOURCE)
	$(BENCH_LOGS) extract $(BENCH_REF_COMMIT) $(BENCH_REF_SOURCE)
	$(call verilate-tb,$(BENCH_REF_BUILD)/obj,$(addprefix $(BENCH_REF_SOURCE)/,$(shell $(BENCH_LOGS) list $(BENCH_REF_COMMIT) bench)))
	$(call bench-base-runs,$(BENCH_REF_BUILD)/obj/Vcaramel_rx_tb,$(BENCH_REF_BUILD))
	$(BENCH_LOGS) write --commit $(BENCH_REF_COMMIT) --build $(BENCH_REF_BUILD) --out $(BENCH_REF_LOGS) \
	  --periods $(BENCH_PERIODS) --runs $(BENCH_BASE_RUNS)

bench-base-compare: BENCH_RTL = $(filter-out %rtl/lvds_rx.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
bench-base-compare: BENCH_CELLS = $(call BENCH_BASE_CELLS,)
bench-base-compare:
	rm -rf $(BENCH_BASE_BUILD)/good
	$(call verilate-tb,$(BENCH_BASE_BUILD)/good/obj,$(BENCH_TB))
	$(call bench-base-runs,$(BENCH_BASE_BUILD)/good/obj/Vcaramel_rx_tb,$(BENCH_BASE_BUILD)/good)
	$(BENCH_LOGS) compare --reference $(BENCH_REF_LOGS) --build $(BENCH_BASE_BUILD)/good \
	  --periods $(BENCH_PERIODS) --runs $(BENCH_BASE_RUNS) --figure-value 480

bench-base-compare-bad: BENCH_RTL = $(filter-out %rtl/lvds_rx.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
bench-base-compare-bad: BENCH_CELLS = $(call BENCH_BASE_CELLS,)
bench-base-compare-bad:
	rm -rf $(BENCH_BASE_BUILD)/bad && mkdir -p $(BENCH_BASE_BUILD)/bad
	sed '$(BENCH_BAD_NOTE)' tb/caramel_rx_tb.sv > $(BENCH_BASE_BUILD)/bad/caramel_rx_tb.sv
	! cmp -s tb/caramel_rx_tb.sv $(BENCH_BASE_BUILD)/bad/caramel_rx_tb.sv
	$(call verilate-tb,$(BENCH_BASE_BUILD)/bad/obj,$(patsubst tb/caramel_rx_tb.sv,$(BENCH_BASE_BUILD)/bad/caramel_rx_tb.sv,$(BENCH_TB)))
	$(call tb-runs,$(BENCH_BASE_BUILD)/bad/obj/Vcaramel_rx_tb,$(BENCH_BASE_BUILD)/bad/8.33,8.33,delays)
	grep -x "BENCH PASS" $(BENCH_BASE_BUILD)/bad/8.33/delays.log
	! $(BENCH_LOGS) compare --reference $(BENCH_REF_LOGS) --build $(BENCH_BASE_BUILD)/bad --periods 8.33 --runs delays \
	  --figure-value 480 > $(BENCH_BASE_BUILD)/bad/compare.log
	grep "^bench-base-compare: delays at 8.33 ns: FAIL, line [0-9]* differs, release: '.*delays: 0, 1, 2, 17, .*', now: '.*delays: 0, 1, 2, 18, " \
	  $(BENCH_BASE_BUILD)/bad/compare.log
	@echo "bench-base-compare-bad: the testbench with one note changed differs from release 3.0's log"

bench-base-test: bench-base-compare bench-base-compare-bad

# CONTINUOUS INTEGRATION
CI_COMMANDS := signoff $(TOOL_COMMANDS) verilator yosys openroad klayout python3

tools-check:
	@missing=""; for command in $(CI_COMMANDS); do \
	  path=$$(command -v $$command) && echo "$$command: $$path" || missing="$$missing $$command"; \
	done; \
	test -z "$$missing" || { echo "tools-check: not on PATH:$$missing"; exit 1; }

ci:
	MAKE="$(MAKE)" bash tests/ci.sh

# SIGN-OFF
# Checks of the plan's targets that sign-off itself does not measure. Each
# prints its own PASS or FAIL line and must also fail on a bad input. They read
# the final stage's files and never build them, so that a check cannot start
# the layout again. Their timing sessions take 4 threads, which is safe only
# because no stage is among their prerequisites.
LIBS_TYP  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib \
             views/lvds_rx_typ.lib

# CLOCK TREE
.PHONY: clock-check
clock-check: PNR_THREADS = 4

CLOCK_DIR       := $(OWN_BUILD)/clock
CLOCK_LIBS_slow := $(LIBS_SLOW)
CLOCK_LIBS_typ  := $(LIBS_TYP)
CLOCK_LIBS_fast := $(LIBS_FAST)
CLOCK_SPEF_slow := $(FINAL)/slow.spef
CLOCK_SPEF_typ  := $(FINAL)/typ.spef
CLOCK_SPEF_fast := $(FINAL)/fast.spef

# $(call clock-tree,CORNER,DATABASE,SPEF,LOG)
clock-tree = CORNER=$(1) LIBS_SLOW="$(CLOCK_LIBS_$(1))" CHECK_DB=$(2) CHECK_SPEF=$(3) BUILD=$(CLOCK_DIR) STAGE=$(basename $(notdir $(4))) \
  $(PNR_RUN) -log $(4) tests/clock_tree.tcl > /dev/null 2>&1

# Each corner reads the final stage's own extraction, and a spare flop taken
# into the design must be among the sinks. The bad inputs are a copy of the
# final database with one leaf buffer swapped for a delay cell, the placed
# database, which has no tree yet, and for a revision that takes a spare flop,
# release 1.1's final database, where that flop's clock is tied low.
clock-check:
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow typ fast; do test -f $(FINAL)/$$corner.spef || { echo "clock-check: FAIL, $(FINAL)/$$corner.spef is missing"; exit 1; }; done
	@failed=0; $(foreach corner,slow typ fast, \
	  $(call clock-tree,$(corner),$(FINAL)/$(TOP).odb,$(CLOCK_SPEF_$(corner)),$(CLOCK_DIR)/$(corner).log) || failed=1; \
	  grep "^clock-check" $(CLOCK_DIR)/$(corner).log || { tail -5 $(CLOCK_DIR)/$(corner).log; failed=1; };) \
	test $$failed = 0
	@mkdir -p $(CLOCK_DIR)/slow_leaf
	SOURCE_DB=$(FINAL)/$(TOP).odb TARGET_DB=$(CLOCK_DIR)/slow_leaf/$(TOP).odb \
	  $(PNR_RUN) -log $(CLOCK_DIR)/slow_leaf/copy.log tests/slow_clock_leaf.tcl > /dev/null 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/slow_leaf/copy.log; exit 1; }
	! $(call clock-tree,slow,$(CLOCK_DIR)/slow_leaf/$(TOP).odb,$(FINAL)/slow.spef,$(CLOCK_DIR)/slow_leaf.log)
	grep "^clock-check: FAIL at the slow corner, insertion [0-9.]* ns over" $(CLOCK_DIR)/slow_leaf.log
	! $(call clock-tree,slow,$(BUILD)/place/$(TOP).odb,$(FINAL)/slow.spef,$(CLOCK_DIR)/no_tree.log)
	grep "^clock-check: FAIL at the slow corner, no clock tree" $(CLOCK_DIR)/no_tree.log
	@echo "clock-check: PASS at the slow, typical and fast corners, and the bad cases fail"

# HOLD BUFFERS
.PHONY: hold-check
hold-check: PNR_THREADS = 4

HOLD_DIR := $(OWN_BUILD)/hold

# $(call hold-share,DEF,LOG)
hold-share = CHECK_DEF=$(1) $(PNR_RUN) -log $(2) tests/hold_share.tcl > /dev/null 2>&1

hold-check:
	@mkdir -p $(HOLD_DIR)
	$(call hold-share,$(FINAL)/$(TOP).def,$(HOLD_DIR)/final.log) || { tail -5 $(HOLD_DIR)/final.log; exit 1; }
	grep "^hold-check" $(HOLD_DIR)/final.log
	! $(call hold-share,tests/cases/hold_share_high.def,$(HOLD_DIR)/high.log)
	grep "^hold-check: FAIL, hold buffers take" $(HOLD_DIR)/high.log
	@echo "hold-check: PASS on the final database, and the case with too many hold buffers fails"

# FRAME CLOCK INPUT PATH
# The buffers between the frame clock's pad and its synchroniser, and the
# path's delay at the slow corner, on the final database. Release 1.2's shift
# constraints gave this path a tester hold budget and about 30 hold buffers.
.PHONY: frame-clk-path
frame-clk-path: PNR_THREADS = 4
frame-clk-path:
	@mkdir -p $(OWN_BUILD)/frame_clk
	CHECK_DEF=$(FINAL)/$(TOP).def CHECK_SDC=$(FUNC_SDC) LIBS="$(LIBS_SLOW)" \
	  $(PNR_RUN) -log $(OWN_BUILD)/frame_clk/path.log scripts/frame_clk_path.tcl > /dev/null 2>&1 \
	  || { tail -5 $(OWN_BUILD)/frame_clk/path.log; exit 1; }
	grep "^frame-clk-path" $(OWN_BUILD)/frame_clk/path.log

# IDLE POWER
# Each power run has a folder of its own, since both write the same report
# names. The ratio is judged on their figures even when sign-off's own power
# check fails, and a run that gives no figures fails the ratio.
.PHONY: power-ratio

POWER_DIR := $(OWN_BUILD)/power
POWER_RUN  = signoff run $(CONFIG_FILE) -j 4 --only power

power-ratio:
	@mkdir -p $(POWER_DIR)
	$(POWER_RUN) --out $(POWER_DIR)/workload > $(POWER_DIR)/workload.log 2>&1 || tail -12 $(POWER_DIR)/workload.log
	$(POWER_RUN) -D power_run=test=idle --out $(POWER_DIR)/idle > $(POWER_DIR)/idle.log 2>&1 || tail -12 $(POWER_DIR)/idle.log
	python3 tests/power_ratio.py --idle $(POWER_DIR)/idle/report.json --load $(POWER_DIR)/workload/report.json
	! python3 tests/power_ratio.py --idle tests/cases/power_idle_high.json --load tests/cases/power_load.json > $(POWER_DIR)/high.log
	grep "^power-ratio: FAIL, idle is" $(POWER_DIR)/high.log
	! python3 tests/power_ratio.py --idle tests/cases/power_idle_no_pad.json --load tests/cases/power_load.json > $(POWER_DIR)/no_pad.log
	grep "^power-ratio: FAIL, .*no figure pad_power_mw" $(POWER_DIR)/no_pad.log
	@echo "power-ratio: PASS, and both bad cases fail"

# POWER BREAKDOWN
# Reads the power runs that power-ratio left, and never builds the layout.
# POWER_DIR may name another build's runs, which are only read.
.PHONY: power-breakdown

BREAKDOWN_DIR := $(OWN_BUILD)/power_breakdown

power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	for run in workload idle; do \
	  POWER_DIR=$(POWER_DIR)/$$run/power CLASSES_OUT=$(BREAKDOWN_DIR)/$$run.tsv \
	    openroad -no_splash -exit scripts/power_classes.tcl > $(BREAKDOWN_DIR)/$$run.log 2>&1 \
	    || { tail -5 $(BREAKDOWN_DIR)/$$run.log; exit 1; }; \
	  tail -1 $(BREAKDOWN_DIR)/$$run.log; \
	done
	python3 scripts/power_breakdown.py $(POWER_DIR) --classes $(BREAKDOWN_DIR) > $(BREAKDOWN_DIR)/breakdown.rpt \
	  || { cat $(BREAKDOWN_DIR)/breakdown.rpt; exit 1; }
	cat $(BREAKDOWN_DIR)/breakdown.rpt
	python3 scripts/power_breakdown.py tests/cases/power_breakdown_good > $(BREAKDOWN_DIR)/good.log
	! python3 scripts/power_breakdown.py tests/cases/power_breakdown_no_pads > $(BREAKDOWN_DIR)/no_pads.log
	grep "^power-breakdown: FAIL, .*instances.tsv: no pad instance" $(BREAKDOWN_DIR)/no_pads.log
	! python3 scripts/power_breakdown.py tests/cases/power_breakdown_no_leakage > $(BREAKDOWN_DIR)/no_leakage.log
	grep "^power-breakdown: FAIL, .*(no column leakage_w)" $(BREAKDOWN_DIR)/no_leakage.log
	@echo "power-breakdown: PASS, the small case passes and both bad cases fail"

# SWAPPED RECEIVER VIEWS
# The bad views carry data 4 ns later than the swapped ones, which the
# falling-edge capture at the fast corner cannot meet.
.PHONY: swapped-views
swapped-views: PNR_THREADS = 4

SWAPPED_DIR := $(OWN_BUILD)/swapped

# $(call swapped-timing,VIEWS,LOG)
swapped-timing = DEF=$(FINAL)/$(TOP).def SRAM=$(SRAM) SWAPPED=$(1) SPEF_SLOW=$(FINAL)/slow.spef SPEF_FAST=$(FINAL)/fast.spef \
  $(PNR_RUN) -log $(2) views/swapped_timing.tcl > /dev/null 2>&1

swapped-views:
	@for file in $(FINAL)/$(TOP).def $(FINAL)/slow.spef $(FINAL)/fast.spef; do \
	  test -f $$file || { echo "swapped-views: FAIL, $$file is missing"; exit 1; }; done
	python3 views/gen_lvds_rx_views.py --swap --out $(SWAPPED_DIR)/views
	python3 tests/late_rx_views.py --late 4 --out $(SWAPPED_DIR)/late
	$(call swapped-timing,$(SWAPPED_DIR)/views,$(SWAPPED_DIR)/views.log) \
	  || { grep "^receiver capture" $(SWAPPED_DIR)/views.log || tail -5 $(SWAPPED_DIR)/views.log; exit 1; }
	grep "^receiver capture" $(SWAPPED_DIR)/views.log
	! $(call swapped-timing,$(SWAPPED_DIR)/late,$(SWAPPED_DIR)/late.log)
	grep "^receiver capture, .* fast corner, setup: .*worst slack -" $(SWAPPED_DIR)/late.log
	grep -q "^receiver capture: FAIL" $(SWAPPED_DIR)/late.log
	@echo "swapped-views: PASS on the final database with its parasitics, and the late views fail"

# OUTPUT BUS EDGES
# The bad case is the functional constraints without the two bus multicycles,
# whose setup check then captures on the next out_clk edge. It runs first, so
# that the check is seen to fail whatever the layout gives. The placed database
# is judged on the edges alone, and the final one, once it exists, on the
# edges and the 1.5 ns window at both corners. A run that names CONFIG, as
# sign-off's steps do, fails without the final database; one that does not,
# as CI's flow through placement, notes it and judges the placed one.
.PHONY: bus-edges
bus-edges: PNR_THREADS = 4
ci-flow: bus-edges

BUS_DIR       := $(OWN_BUILD)/bus_edges
BUS_LIBS_slow := $(LIBS_SLOW)
BUS_LIBS_fast := $(LIBS_FAST)

# $(call bus-edges-run,NAME,CORNER,DATABASE,SPEF,SDC)
bus-edges-run = STAGE=$(1) CORNER=$(2) LIBS_SLOW="$(BUS_LIBS_$(2))" CHECK_DB=$(3) CHECK_SPEF="$(4)" FUNC_SDC=$(5) \
  BUILD=$(BUS_DIR) \
  $(PNR_RUN) -log $(BUS_DIR)/$(1).log tests/bus_edges.tcl > /dev/null 2>&1

bus-edges:
	@mkdir -p $(BUS_DIR)
	sed '/^set_multicycle_path .* -to $$bus_ports$$/d' $(FUNC_SDC) > $(BUS_DIR)/no_multicycle.sdc
	! $(call bus-edges-run,no_multicycle,slow,$(BUILD)/place/$(TOP).odb,,$(BUS_DIR)/no_multicycle.sdc)
	grep "^bus-edges: FAIL, .*setup launch and capture on different edges" $(BUS_DIR)/no_multicycle.log
	$(call bus-edges-run,place,slow,$(BUILD)/place/$(TOP).odb,,$(FUNC_SDC)) \
	  || { grep "^bus-edges" $(BUS_DIR)/place.log | grep -v "PASS$$" || tail -5 $(BUS_DIR)/place.log; exit 1; }
	grep "^bus-edges:" $(BUS_DIR)/place.log
	@if test -f $(FINAL)/$(TOP).odb; then failed=0; $(foreach corner,slow fast, \
	  $(call bus-edges-run,final_$(corner),$(corner),$(FINAL)/$(TOP).odb,$(FINAL)/$(corner).spef,$(FUNC_SDC)) \
	  || failed=1; grep "^bus-edges:" $(BUS_DIR)/final_$(corner).log || { tail -5 $(BUS_DIR)/final_$(corner).log; failed=1; };) \
	  test $$failed = 0; \
	elif test "$(origin CONFIG)" = file; then echo "bus-edges: no final database, $(FINAL)/$(TOP).odb is not checked"; \
	else echo "bus-edges: FAIL, no final database $(FINAL)/$(TOP).odb"; exit 1; fi
	@echo "bus-edges: PASS on the placed database and any final one, and the constraints without the bus multicycles fail"

# STAGE PATHS
# Times one stage's database of BUILD in a session for each mode and corner,
# placement with ideal clocks, and groups the worst setup paths by unit and
# class. It reads the database and never builds it, so that another build's
# stages can be read in place, and it writes only under PATHS_DIR. It times
# at the layout's period unless CORE_PERIOD_NS is given.
.PHONY: stage-paths
stage-paths: PNR_THREADS = 4

PATHS_STAGE  := $(or $(STAGE),cts)
PATHS_PERIOD := $(if $(filter command line,$(origin CORE_PERIOD_NS)),$(CORE_PERIOD_NS),$(LAYOUT_PERIOD_NS))
PATHS_DIR    ?= build/paths$(PRODUCT_SUFFIX)/$(PATHS_STAGE)_$(PATHS_PERIOD)
PATHS_DB     := $(BUILD)/$(PATHS_STAGE)/$(TOP).odb

# Endpoints under this slack are listed too. It is the step from 8.33 to
# 6.66 ns, so that at 8.33 ns they are the ones that the faster grade
# would put at risk first.
PATHS_SLACK  ?= 1.67
PATHS_ARGS   = STAGE=$(PATHS_STAGE) CORE_PERIOD_NS=$(PATHS_PERIOD)$(if \
  $(filter-out base,$(PRODUCT)), PRODUCT=$(PRODUCT))$(if $(filter command line,$(origin BUILD)), BUILD=$(BUILD))$(if $(filter command line,$(origin PATHS_DIR)), PATHS_DIR=$(PATHS_DIR))$(if \
  $(filter command line,$(origin PATHS_SLACK)), PATHS_SLACK=$(PATHS_SLACK))

# $(call stage-paths-run,MODE,CORNER)
stage-paths-run = CORE_PERIOD_NS=$(PATHS_PERIOD) TIMED_STAGE=$(PATHS_STAGE) MODE=$(1) CORNER=$(2) CHECK_DB=$(PATHS_DB) PATHS_SLACK=$(PATHS_SLACK) \
  BUILD=$(patsubst %/,%,$(dir $(PATHS_DIR))) STAGE=$(notdir $(PATHS_DIR)) \
  $(PNR_RUN) -log $(PATHS_DIR)/$(1)_$(2).log scripts/stage_paths.tcl > /dev/null 2>&1 \
  || { grep -h "^stage-paths" $(PATHS_DIR)/$(1)_$(2).log || tail -20 $(PATHS_DIR)/$(1)_$(2).log; exit 1; }

stage-paths:
	@test -f $(PATHS_DB) || { echo "stage-paths: FAIL, $(PATHS_DB) is missing"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call stage-paths-run,$(mode),$(corner));))
	python3 scripts/stage_paths.py $(PATHS_DIR) --stage $(PATHS_STAGE) --period $(PATHS_PERIOD) \
	  --database $(PATHS_DB) --slack-limit $(PATHS_SLACK) --command "make stage-paths $(PATHS_ARGS)" --out $(PATHS_DIR)/paths.rst

# SRAM READS
# Each SRAM's read keeps +0.1 ns at the slow corner at the layout's period,
# on the tree stage's database unless STAGE names a later one, which is then
# timed with its own extraction. The bad case is a copy of the database with
# the first SRAM clocked from the leaf net of one of its read-data registers.
# Like stage-paths, it only reads BUILD.
.PHONY: sram-reads
sram-reads: PNR_THREADS = 4

READS_STAGE := $(or $(STAGE),cts)
READS_DIR   := build/sram_reads$(PRODUCT_SUFFIX)/$(READS_STAGE)
READS_DB    := $(BUILD)/$(READS_STAGE)/$(TOP).odb
READS_SPEF  := $(if $(filter place cts groute,$(READS_STAGE)),,$(BUILD)/$(READS_STAGE)/slow.spef)

# $(call sram-reads-run,DATABASE,NAME)
sram-reads-run = CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) CHECK_DB=$(1) CHECK_SPEF=$(READS_SPEF) BUILD=$(READS_DIR) STAGE=$(2) \
  $(PNR_RUN) -log $(READS_DIR)/$(2).log tests/sram_reads.tcl > /dev/null 2>&1

sram-reads:
	@test -f $(READS_DB) || { echo "sram-reads: FAIL, $(READS_DB) is missing"; exit 1; }
	@mkdir -p $(READS_DIR)/balanced
	SOURCE_DB=$(READS_DB) TARGET_DB=$(READS_DIR)/balanced/$(TOP).odb \
	  $(PNR_RUN) -log $(READS_DIR)/balanced/copy.log tests/sram_balanced.tcl > /dev/null 2>&1 \
	  || { tail -5 $(READS_DIR)/balanced/copy.log; exit 1; }
	! $(call sram-reads-run,$(READS_DIR)/balanced/$(TOP).odb,balanced)
	grep "^sram-reads: FAIL, reads under +0.1 ns: u_skew\[0\]/u_sram/u_macro keeps" $(READS_DIR)/balanced.log
	$(call sram-reads-run,$(READS_DB),check) || { grep -h "^sram-reads" $(READS_DIR)/check.log || tail -5 $(READS_DIR)/check.log; exit 1; }
	grep "^sram-reads" $(READS_DIR)/check.log
	@echo "sram-reads: PASS on $(READS_DB), and the SRAM on its read registers' leaf fails"

# CLOCK TREE SPLIT
# The buffers under CLK_OUT in one stage's database, each counted in the
# branch of the nearest gate, inverter or mux above it, against what the
# fanout limit alone needs there. Like stage-paths, it only reads BUILD.
.PHONY: tree-split
tree-split: PNR_THREADS = 4

tree-split:
	@test -f $(PATHS_DB) || { echo "tree-split: FAIL, $(PATHS_DB) is missing"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	CHECK_DB=$(PATHS_DB) SPLIT_OUT=$(PATHS_DIR)/tree.tsv BUILD=$(patsubst %/,%,$(dir $(PATHS_DIR))) STAGE=$(notdir $(PATHS_DIR)) \
	  $(PNR_RUN) -log $(PATHS_DIR)/tree.log scripts/clock_tree_split.tcl > /dev/null 2>&1 \
	  || { grep -h "^tree-split" $(PATHS_DIR)/tree.log || tail -20 $(PATHS_DIR)/tree.log; exit 1; }
	python3 scripts/tree_split.py $(PATHS_DIR)/tree.tsv --database $(PATHS_DB) \
	  --command "make tree-split $(PATHS_ARGS)" --out $(PATHS_DIR)/tree.rst

# CONGESTION MAP
# The global route's guides against the tracks of each gcell, one panel for
# the horizontal and one for the vertical signal layers, from the guides and
# DEF that a stage of BUILD left (groute unless STAGE names another). Like
# stage-paths, it only reads BUILD. The check runs it on a missing guide file,
# an empty one and a copy of the DEF without its DIEAREA, each of which must
# fail with its own message.
.PHONY: congestion-map congestion-map-check
CONGESTION_STAGE := $(or $(STAGE),groute)
CONGESTION_DIR   := build/congestion$(PRODUCT_SUFFIX)/$(CONGESTION_STAGE)
CONGESTION_GUIDE := $(BUILD)/$(CONGESTION_STAGE)/$(TOP).guide
CONGESTION_DEF   := $(BUILD)/$(CONGESTION_STAGE)/$(TOP).def
CONGESTION_MAP    = python3 scripts/congestion_map.py --lefs $(LEFS) $(addprefix --settings ,$(PRODUCT_SETTINGS))

congestion-map:
	@mkdir -p $(CONGESTION_DIR)
	$(CONGESTION_MAP) --guide $(CONGESTION_GUIDE) --def $(CONGESTION_DEF) \
	  --title "$(TOP)$(PRODUCT_SUFFIX) $(CONGESTION_STAGE) guide demand / capacity" \
	  --out $(CONGESTION_DIR)/congestion.png --summary $(CONGESTION_DIR)/summary.txt > $(CONGESTION_DIR)/congestion.log \
	  || { cat $(CONGESTION_DIR)/congestion.log; exit 1; }
	@sed -n '/^horizontal\|^vertical\|over 100%/p' $(CONGESTION_DIR)/summary.txt
	@echo "congestion-map: $(CONGESTION_DIR)/congestion.png and summary.txt"

congestion-map-check:
	@mkdir -p $(CONGESTION_DIR)/bad
	@test -s $(CONGESTION_DEF) || { echo "congestion-map-check: FAIL, $(CONGESTION_DEF) is missing"; exit 1; }
	: > $(CONGESTION_DIR)/bad/empty.guide
	sed '/^DIEAREA/d' $(CONGESTION_DEF) > $(CONGESTION_DIR)/bad/no_diearea.def
	! grep -q '^DIEAREA' $(CONGESTION_DIR)/bad/no_diearea.def
	! $(CONGESTION_MAP) --guide $(CONGESTION_DIR)/bad/missing.guide --def $(CONGESTION_DEF) \
	  --out $(CONGESTION_DIR)/bad/missing.png --summary $(CONGESTION_DIR)/bad/missing.txt > $(CONGESTION_DIR)/bad/missing.log 2>&1
	grep -q "guide file .*missing.guide is missing" $(CONGESTION_DIR)/bad/missing.log
	! $(CONGESTION_MAP) --guide $(CONGESTION_DIR)/bad/empty.guide --def $(CONGESTION_DEF) \
	  --out $(CONGESTION_DIR)/bad/empty.png --summary $(CONGESTION_DIR)/bad/empty.txt > $(CONGESTION_DIR)/bad/empty.log 2>&1
	grep -q "guide file .*empty.guide is empty" $(CONGESTION_DIR)/bad/empty.log
	! $(CONGESTION_MAP) --guide $(CONGESTION_GUIDE) --def $(CONGESTION_DIR)/bad/no_diearea.def \
	  --out $(CONGESTION_DIR)/bad/no_diearea.png --summary $(CONGESTION_DIR)/bad/no_diearea.txt > $(CONGESTION_DIR)/bad/no_diearea.log 2>&1
	grep -q "no_diearea.def has no DIEAREA" $(CONGESTION_DIR)/bad/no_diearea.log
	! ls $(CONGESTION_DIR)/bad/*.png 2> /dev/null
	@echo "congestion-map-check: the missing guide, the empty guide and the DEF without DIEAREA each fail"

# EXTRA DRC RULES
# The kit's extra rules take hours on this die, so they run apart from the
# full sign-off, on the final GDS, with the time-outs raised. The run's
# configuration is the project's own with only the deck switch and patience
# changed.
.PHONY: drc-extra
DRC_EXTRA_DIR := build/drc_extra$(PRODUCT_SUFFIX)
FINAL_GDS     := gds

drc-extra: $(FINAL_GDS)
	mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP)_common.toml > $(DRC_EXTRA_DIR)/$(TOP)_common.toml
	grep -q '^extra_rules = true' $(DRC_EXTRA_DIR)/$(TOP)_common.toml
	{ echo 'patience = 8'; sed -e 's|"signoff/$(TOP)_common.toml"|"$(DRC_EXTRA_DIR)/$(TOP)_common.toml"|' $(CONFIG_FILE); } \
	  > $(DRC_EXTRA_DIR)/$(CONFIG).toml
	grep -q '"$(DRC_EXTRA_DIR)/$(TOP)_common.toml"' $(DRC_EXTRA_DIR)/$(CONFIG).toml
	signoff run $(DRC_EXTRA_DIR)/$(CONFIG).toml --only drc -j 6 --out build/signoff/$(notdir $(DRC_EXTRA_DIR))

# STRICT ANTENNA READING
# The kit's antenna deck lets a driver's diode protect a gate even where only
# a higher metal joins them. The strict copy counts a diode only from the
# layer that connects it, and reports every gate from a ratio of 50 up, so
# that the worst ratios show. The copies are made at run time.
.PHONY: antenna-strict
ANTENNA_DIR  := $(OWN_BUILD)/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_NETS  = python3 tests/antenna_nets.py --def $(FINAL)/$(TOP).def --top $(TOP) --macro u_lvds_rx \
  --sram $(SRAM) --lef $(LEFS)

antenna-strict: $(FINAL_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK)'|" $(ANTENNA_DECK)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	test $$(grep -c '"d" => diode' $(ANTENNA_DIR)/strict.drc) = 1
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["drc_rules"]["Ant_b"] = 50.0; json.dump(d, open(sys.argv[2], "w"))' \
	  $(ANTENNA_DECK)/sg13g2_tech_default.json $(ANTENNA_DIR)/report50.json
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(FINAL)/$(TOP).gds -rd topcell=$(TOP) -rd threads=2 \
	  -rd report=$(CURDIR)/$(ANTENNA_DIR)/strict.lyrdb -rd drc_json_default=$(CURDIR)/$(ANTENNA_DIR)/report50.json > $(ANTENNA_DIR)/strict.log 2>&1 \
	  || { tail $(ANTENNA_DIR)/strict.log; exit 1; }
	$(ANTENNA_NETS) --lyrdb $(ANTENNA_DIR)/strict.lyrdb --write-bad $(ANTENNA_DIR)/planted.lyrdb
	! $(ANTENNA_NETS) --lyrdb $(ANTENNA_DIR)/planted.lyrdb > $(ANTENNA_DIR)/planted.log
	grep -q "^antenna-nets: FAIL, 1 markers over the limit on receiver configuration nets" $(ANTENNA_DIR)/planted.log
	$(ANTENNA_NETS) --lyrdb $(ANTENNA_DIR)/strict.lyrdb > $(ANTENNA_DIR)/nets.rpt; status=$$?; cat $(ANTENNA_DIR)/nets.rpt; exit $$status

# WHOLE CHAIN
# From a clean checkout, every step runs even after one has failed, and the
# count of failed steps decides. The layout is built once. The steps that
# time the layout or measure its power run once for each grade in GRADES,
# with that grade's configuration and period; the others judge what both
# grades share.
.PHONY: signoff signoff-product signoff-run signoff-scan

# The receiver's views are written before the sign-off runs, whose rebuilt
# check compares them with the committed ones.
SETUP_STEPS   := gds handoff-receiver
GRADE_STEPS   := signoff-run frame-clk-path power-ratio power-breakdown swapped-views bus-edges
SIGNOFF_STEPS := clock-check hold-check sram-reads-final ports-test signoff-scan xcheck latency bond-pad-load pinout

# SIGNOFF_FLAGS selects a release run or a recorded one, for example
# make signoff SIGNOFF_FLAGS="--release --record".
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run $(CONFIG_FILE) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-scan:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL)/$(TOP).v

.PHONY: sram-reads-final
sram-reads-final:
	$(MAKE) --no-print-directory sram-reads STAGE=final

# Both products, each with its layout, its grades and its own checks. A
# product that fails does not stop the other.
signoff:
	@failed=""; for product in $(PRODUCTS); do \
	  echo "signoff: product $$product"; \
	  $(MAKE) --no-print-directory signoff-product PRODUCT=$$product || failed="$$failed $$product"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL,$$failed"; exit 1; fi; \
	echo "signoff: PASS, products $(PRODUCTS)"

signoff-product:
	@passed=0; failed=""; \
	for step in $(SETUP_STEPS) $(foreach grade,$(GRADES),$(GRADE_STEPS:%=%@$(grade))) $(SIGNOFF_STEPS); do \
	  config=; case $$step in *@*) config=CONFIG=$${step#*@};; esac; \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $${step%@*} $$config; then \
	    passed=$$((passed + 1)); echo "signoff: $$step PASS"; \
	  else \
	    failed="$$failed $$step"; echo "signoff: $$step FAIL"; \
	  fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "signoff: $(PRODUCT): $$passed passed, $$count failed$${failed:+ (}$$(echo $$failed)$${failed:+)}"; \
	test $$count -eq 0

# PINOUT
# The pinout is generated again from the final layout and must equal the
# committed one. The bad inputs are the layout with two analog pads swapped, a
# plan that counts one pad more, a chip abstract without spi_miso, and the
# layout with the frame clock's bond pad moved off its pad. Give
# PINOUT_OPTIONS=--require-lef to fail while the chip abstract is missing.
.PHONY: pinout

ifeq ($(CONFIG),$(TOP))
PINOUT_DIR ?= build/pinout
else
PINOUT_DIR ?= $(OWN_BUILD)/pinout
endif
PINOUT_DEF := $(FINAL)/$(TOP).def
PINOUT     := python3 scripts/gen_pinout.py $(addprefix --lef ,$(filter %/sg13g2_io.lef,$(LEFS)) $(BOND_LEF))

pinout:
	@mkdir -p $(PINOUT_DIR)
	@test -f $(PINOUT_DEF) || { echo "pinout: FAIL, no final layout $(PINOUT_DEF)"; exit 1; }
	$(PINOUT) --def $(PINOUT_DEF) --chip-lef $(HANDOFF)/$(TOP).lef $(PINOUT_OPTIONS) --out $(PINOUT_DIR)/pinout.rst
	diff -u doc/pinout.rst $(PINOUT_DIR)/pinout.rst || { echo "pinout: FAIL, doc/pinout.rst differs from a fresh one"; exit 1; }
	sed -e '/^ *- u_pad_adc_fco_n sg13g2_/{s/fco_n/dco_n/;b;}' -e '/^ *- u_pad_adc_dco_n sg13g2_/s/dco_n/fco_n/' \
	  $(PINOUT_DEF) > $(PINOUT_DIR)/swapped.def
	! $(PINOUT) --def $(PINOUT_DIR)/swapped.def --out $(PINOUT_DIR)/swapped.rst > $(PINOUT_DIR)/swapped.log
	rm $(PINOUT_DIR)/swapped.def
	grep "south side, pad 12 from the west: adc_dco_n where the plan has adc_fco_n" $(PINOUT_DIR)/swapped.log
	grep "pair adc_fco_p and adc_fco_n on leads 27 and 32" $(PINOUT_DIR)/swapped.log
	sed 's/That is 82 pads/That is 83 pads/' doc/plan.rst > $(PINOUT_DIR)/plan_83.rst
	! $(PINOUT) --def $(PINOUT_DEF) --plan $(PINOUT_DIR)/plan_83.rst --out $(PINOUT_DIR)/plan_83.out > $(PINOUT_DIR)/plan_83.log
	grep "82 pads, plan says 83" $(PINOUT_DIR)/plan_83.log
	! $(PINOUT) --def $(PINOUT_DEF) --chip-lef tests/cases/pinout_no_spi_miso.lef --out $(PINOUT_DIR)/no_pin.rst \
	  > $(PINOUT_DIR)/no_pin.log
	grep "lead port spi_miso is not a pin" $(PINOUT_DIR)/no_pin.log
	sed -e 's/^\( *- IO_BOND_u_pad_frame_clk bondpad_70x70 + FIXED ( \)\([0-9]*\) \([0-9]*\)/\1\2 \3000/' \
	  $(PINOUT_DEF) > $(PINOUT_DIR)/moved.def
	! $(PINOUT) --def $(PINOUT_DIR)/moved.def --out $(PINOUT_DIR)/moved.rst > $(PINOUT_DIR)/moved.log
	rm $(PINOUT_DIR)/moved.def
	grep "pad u_pad_frame_clk has 0 bond pads at its outer edge" $(PINOUT_DIR)/moved.log
	@echo "pinout: PASS, doc/pinout.rst is current and the four bad inputs fail"

# HAND-OFF
# Views of the chip for integration and packaging, built anew for each grade
# in a folder of its own from the final database, its GDS and that grade's
# sign-off runs. Each corner is
# timed in a session of its own, and no session writes the database. The SPEF
# files and the power figures come from sign-off and the power-ratio runs, so
# both must have read the present final DEF. The receiver's views must equal
# what their generator writes, and each mode's SDC is written at the typical
# corner.
.PHONY: handoff handoff-product handoff-views handoff-receiver handoff-check
handoff-views: PNR_THREADS = 4

# Each grade's views stand in a folder of their own, as its configuration
# gives its period and sign-off runs; the receiver's views are shared.
HANDOFF_ROOT    := build/handoff
HANDOFF         := $(HANDOFF_ROOT)/$(CONFIG)
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_SPEF    := $(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PADS    := $(shell sed -n 's/^That is \([0-9]*\) pads.*/\1/p' doc/plan.rst)
HANDOFF_LIBS_slow_1p08V_125C := $(LIBS_SLOW)
HANDOFF_LIBS_typ_1p20V_25C   := $(LIBS_TYP)
HANDOFF_LIBS_fast_1p32V_m40C := $(LIBS_FAST)
HANDOFF_SDC_func  := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)
RX_HANDOFF      := $(HANDOFF_ROOT)/lvds_rx
RX_VIEWS        := lvds_rx.lef lvds_rx_slow.lib lvds_rx_typ.lib lvds_rx_fast.lib
RX_MODELS       := rtl/lvds_rx.sv tb/lvds_rx_model.sv tb/adc_lanes_pkg.sv

HANDOFF_FILES = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .pg.v _func.sdc _shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
  $(addprefix $(RX_HANDOFF)/,$(RX_VIEWS) $(notdir $(RX_MODELS))) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(foreach report,setup hold recovery removal clock ports, \
    $(HANDOFF)/timing/$(mode)/$(report)_$(corner).rpt))) \
  $(addprefix $(HANDOFF)/,timing_summary.txt power.rpt sources.txt)

# $(call handoff-session,SCRIPT,LOG,SETTINGS)
handoff-session = $(3) BUILD=$(HANDOFF) HANDOFF_DB=$(FINAL)/$(TOP).odb $(PNR_RUN) -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -h "^FLOW FAIL" $(2) || tail -20 $(2); exit 1; }; grep -h "^STAGE" $(2)

handoff-receiver:
	@mkdir -p $(RX_HANDOFF)
	python3 views/gen_lvds_rx_views.py --out $(RX_HANDOFF)
	@for view in $(RX_VIEWS); do cmp -s views/$$view $(RX_HANDOFF)/$$view \
	  || { echo "handoff: FAIL, views/$$view differs from what its generator writes now"; exit 1; }; done
	cp $(RX_MODELS) $(RX_HANDOFF)/

handoff-check:
	@missing=""; for file in $(HANDOFF_FILES); do test -s $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "handoff-check: FAIL, missing or empty:$$missing"; exit 1; }
	@echo "handoff-check: PASS, $(words $(HANDOFF_FILES)) files in $(HANDOFF), none empty"

handoff:
	$(foreach product,$(PRODUCTS),$(MAKE) --no-print-directory handoff-product PRODUCT=$(product) &&) true

handoff-product:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff-views CONFIG=$(grade) &&) true

handoff-views:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	python3 flow/handoff_inputs.py --config $(CONFIG_FILE) --def $(FINAL)/$(TOP).def --gds $(FINAL)/$(TOP).gds \
	  --signoff $(SIGNOFF_OUT)/report.json \
	  --spef $(HANDOFF_CORNERS:%=$(HANDOFF_SPEF)/%.spef) --power $(POWER_DIR)/workload $(POWER_DIR)/idle --out $(HANDOFF)/sources.txt
	cp $(FINAL)/$(TOP).gds $(HANDOFF)/$(TOP).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF)/$(corner).spef $(HANDOFF)/$(TOP)_$(corner).spef;)
	$(MAKE) --no-print-directory handoff-receiver
	@$(call handoff-session,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log,STAGE=work HANDOFF=$(HANDOFF))
	@test -n "$(HANDOFF_PADS)" || { echo "handoff: FAIL, doc/plan.rst states no pad count"; exit 1; }
	python3 flow/handoff_abstract.py $(HANDOFF_WORK)/$(TOP).raw.lef $(HANDOFF_WORK)/pins.tsv --top $(TOP) \
	  --size $(DIE_SIZE) --pads $(HANDOFF_PADS) --out $(HANDOFF)/$(TOP).lef
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF_WORK)/func_model.sdc
	@if grep -q set_driving_cell $(HANDOFF_WORK)/func_model.sdc; then \
	  echo "handoff: FAIL, set_driving_cell is left in $(HANDOFF_WORK)/func_model.sdc"; exit 1; fi
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-session,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$(corner).log, \
	  STAGE=work CORNER=$(corner) LIBS_SLOW="$(HANDOFF_LIBS_$(corner))" SDC=$(HANDOFF_WORK)/func_model.sdc \
	  SPEF=$(HANDOFF)/$(TOP)_$(corner).spef MODEL=$(HANDOFF)/$(TOP)_$(corner).lib);)
	@$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff-session,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$(mode)_$(corner).log, \
	  STAGE=timing/$(mode) MODE=$(mode) CORNER=$(corner) LIBS_SLOW="$(HANDOFF_LIBS_$(corner))" SDC=$(HANDOFF_SDC_$(mode)) \
	  SPEF=$(HANDOFF)/$(TOP)_$(corner).spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  $(if $(filter typ%,$(corner)),SDC_OUT=$(HANDOFF)/$(TOP)_$(mode).sdc));))
	cat $(foreach mode,func shift,$(HANDOFF_CORNERS:%=$(HANDOFF)/timing/$(mode)/summary_%.txt)) > $(HANDOFF)/timing_summary.txt
	python3 flow/handoff_power.py --load $(POWER_DIR)/workload --idle $(POWER_DIR)/idle --sram $(SRAM) --macro lvds_rx \
	  --top $(TOP) --out $(HANDOFF)/power.rpt
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory pinout PINOUT_OPTIONS=--require-lef
