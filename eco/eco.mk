# Revision 2 is built as a metal-only change of release 1.1's layout. Its RTL,
# model and testbench are release 1.1's with the patches of this folder, in a
# copy under the revision's build folder, so that the base still builds and
# signs off as it was released.
ECO_NAME    := caramel_rx_eco1
ECO_BUILD   := build/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl model tb tests
ECO_DESIGN  := eco/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-sources eco-synth

# PATCHED SOURCES
# The copy is made again whenever a copied file or a patch changes content.
$(ECO_SRC)/sources.sha: FORCE
	@mkdir -p $(ECO_BUILD)
	@{ find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } | sha256sum > $(ECO_BUILD)/sources.sha.new
	@if cmp -s $(ECO_BUILD)/sources.sha.new $@; then rm $(ECO_BUILD)/sources.sha.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $(ECO_BUILD)/sources.sha.new $@ && echo "$(ECO_SRC): patched with $(notdir $(ECO_PATCHES))"; fi

eco-sources: $(ECO_SRC)/sources.sha

# RESYNTHESIS
# The patched RTL is synthesized with the base's script and settings. Its
# netlist is the reference of the revision's equivalence proof and the source
# of the gate-level patch.
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD)

include tools/eco.mk

# GATE-LEVEL PATCH
# The change is written as logic over nets of release 1.1's final netlist,
# mapped onto the spare cell types alone and assigned to the nearest free
# spares of release 1.1's layout. Release 1.1's files are named by their full
# paths, which no rule builds, so that these targets never lay it out again.
BASE_FINAL   := $(abspath build/$(TOP)/final)
ECO_PATCH    := $(ECO_BUILD)/patch
ECO_LOGIC    := eco/revision2.sv
ECO_BINDINGS := eco/revision2.tsv
SPARE_CELLS  := sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_xor2_1 \
                sg13g2_mux2_1 sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi
STDCELL_LIB  := $(firstword $(LIBS_SLOW))
STDCELL_LEF  := $(filter %sg13g2_stdcell.lef,$(LEFS))

.PHONY: eco-patch eco-layout eco-gds mask-diff

$(ECO_PATCH)/revision2.v: $(ECO_LOGIC) $(ECO_MAP_SCRIPT) tools/eco.mk
	@mkdir -p $(@D)
	$(call ECO_MAP,revision2,$(ECO_LOGIC),$(STDCELL_LIB),$(SPARE_CELLS),$@) > $(@D)/map.log 2>&1 \
	  || { tail -20 $(@D)/map.log; exit 1; }
	cat $(@D)/revision2.cells.rpt

$(ECO_PATCH)/connections.tsv: $(ECO_PATCH)/revision2.v $(ECO_BINDINGS) scripts/eco_patch.py $(BASE_FINAL)/$(TOP).def
	python3 scripts/eco_patch.py patch --mapped $< --bindings $(ECO_BINDINGS) --netlist $(BASE_FINAL)/$(TOP).v \
	  --def $(BASE_FINAL)/$(TOP).def --lef $(STDCELL_LEF) --out $(@D)

eco-patch: $(ECO_PATCH)/connections.tsv

# LAYOUT
# Release 1.1's final database takes the patch, and only the changed nets are
# routed, on the layers that the change may alter.
ECO_FINAL  := $(ECO_BUILD)/final
ECO_LAYERS := Metal1-Metal3

$(ECO_FINAL)/inputs.sha: $(BASE_FINAL)/$(TOP).odb $(ECO_PATCH)/connections.tsv flow/eco_metal.tcl \
  $(FLOW_COMMON) $(CLOCK_COMMON) $(ECO_HOOKS) tools/tools.mk tools/eco.mk FORCE
	$(call stage-hash,$(PNR_THREADS) $(ECO_LAYERS))

$(ECO_FINAL)/$(TOP).odb: $(ECO_FINAL)/inputs.sha
	BUILD=$(ECO_BUILD) STAGE=final PNR_HOOKS=$(ECO_HOOKS) ECO_BASE_DB=$(BASE_FINAL)/$(TOP).odb ECO_CONNECTIONS=$(ECO_PATCH)/connections.tsv \
	  ECO_LAYERS=$(ECO_LAYERS) $(PNR_RUN) -log $(ECO_FINAL)/eco_metal.log flow/eco_metal.tcl > /dev/null 2>&1 \
	  || { grep -h "^\(STAGE\|FLOW\)" $(ECO_FINAL)/eco_metal.log; tail -20 $(ECO_FINAL)/eco_metal.log; exit 1; }
	@grep -h "^\(STAGE\|FLOW\)" $(ECO_FINAL)/eco_metal.log || true

$(ECO_PATCH)/spares_routed.tsv: $(ECO_FINAL)/$(TOP).odb scripts/eco_patch.py
	python3 scripts/eco_patch.py routed --table $(ECO_PATCH)/spares.tsv --gates $(ECO_PATCH)/gates.tsv \
	  --wires $(ECO_FINAL)/eco_wires.tsv --out $@

# TIMING BEFORE AND AFTER
# One session for each corner, with both modes, on release 1.1's final
# database and on the revision's.
ECO_TIMING := $(ECO_BUILD)/timing
ECO_TIMED_NETS = $(shell awk 'NR > 1 && $$3 != "" {print $$3}' $(ECO_PATCH)/connections.tsv | sort -u)

define eco-timing
$(ECO_TIMING)/$(1)_$(2).log: private PNR_THREADS = 4
$(ECO_TIMING)/$(1)_$(2).log: $(3)/$(TOP).odb flow/eco_corner.tcl
	@mkdir -p $(ECO_TIMING)
	BUILD=$(ECO_BUILD) STAGE=timing CORNER=$(2) TIMING_LABEL=$(1) TIMING_DB=$(3)/$(TOP).odb TIMING_SPEF=$(3)/$(2).spef \
	  TIMING_NETS="$(if $(filter after,$(1)),$$(ECO_TIMED_NETS))" $$(PNR_RUN) -log $$@ flow/eco_corner.tcl \
	  > /dev/null 2>&1 || { tail -20 $$@; exit 1; }
	@grep -h "^STAGE" $$@
endef
$(foreach corner,slow fast,$(eval $(call eco-timing,before,$(corner),$(BASE_FINAL))))
$(foreach corner,slow fast,$(eval $(call eco-timing,after,$(corner),$(ECO_FINAL))))

eco-layout: $(ECO_PATCH)/spares_routed.tsv $(foreach label,before after,$(foreach corner,slow fast,$(ECO_TIMING)/$(label)_$(corner).log))

# GDS AND PICTURE
# Merge, seal ring and fill as for release 1.1. Fill on a layer follows only
# that layer's drawn shapes and the cells' outlines, so the layers that the
# change leaves alone get exactly the fill they had.
ECO_FILL_THREADS := 4

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).odb flow/gds_merge.py flow/gds_fill.py $(CELL_GDS)
	python3 flow/gds_merge.py --lef $(LEFS) --gds $(CELL_GDS) --map $(PLATFORM)/sg13g2.map \
	  $(ECO_FINAL)/$(TOP).def $(TOP) $(ECO_FINAL)/merged.gds > $(ECO_FINAL)/gds.log 2>&1 || { tail $(ECO_FINAL)/gds.log; exit 1; }
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=$(ECO_FINAL)/merged.gds -rd output=$(ECO_FINAL)/sealed.gds \
	  >> $(ECO_FINAL)/gds.log 2>&1 || { tail $(ECO_FINAL)/gds.log; exit 1; }
	FILL_THREADS=$(ECO_FILL_THREADS) python3 flow/gds_fill.py $(ECO_FINAL)/sealed.gds $(TOP) $@.new \
	  >> $(ECO_FINAL)/gds.log 2>&1 || { tail $(ECO_FINAL)/gds.log; exit 1; }
	mv $@.new $@
	@grep -h "cells under\|fill shapes" $(ECO_FINAL)/gds.log

$(ECO_FINAL)/layout.png: $(ECO_FINAL)/$(TOP).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/$(TOP).def PICTURE_PNG=$@ PICTURE_SMALL=$(ECO_FINAL)/layout_small.png \
	  openroad -no_splash -exit flow/picture.tcl > $(ECO_FINAL)/picture.log 2>&1 || { tail -20 $(ECO_FINAL)/picture.log; exit 1; }

# Changed nets by layer over the core, with the spares and taps they join.
# Wire or a via on a layer outside ECO_LAYERS is drawn in magenta and fails
# the target, as does a pin on which the DEF and the connections disagree.
$(ECO_FINAL)/eco_wires.png: $(ECO_FINAL)/$(TOP).odb $(ECO_PATCH)/spares_routed.tsv $(BASE_FINAL)/$(TOP).def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_FINAL)/$(TOP).def --base $(BASE_FINAL)/$(TOP).def --lefs $(LEFS) \
	  --connections $(ECO_PATCH)/connections.tsv --spares $(ECO_PATCH)/spares_routed.tsv --layers $(ECO_LAYERS) \
	  --out $@ --small doc/eco_wires.png > $(ECO_FINAL)/eco_wires.rpt 2>&1 || { cat $(ECO_FINAL)/eco_wires.rpt; exit 1; }
	cat $(ECO_FINAL)/eco_wires.rpt

eco-gds: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/layout.png $(ECO_FINAL)/eco_wires.png

# MASKS
# Every layer that the change may not alter must be equal in both GDS files,
# and a copy of the revision's GDS with one Metal5 shape moved must fail.
ECO_HELD_LAYERS := Activ GatPoly Cont Metal4 Via3 Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2
MASK_DIFF = python3 scripts/mask_diff.py --lyp $(KLAYOUT_TECH)/tech/sg13g2.lyp --threads 4

mask-diff: $(ECO_FINAL)/$(TOP).gds
	$(MASK_DIFF) $(BASE_FINAL)/$(TOP).gds $< --held $(ECO_HELD_LAYERS) > $(ECO_FINAL)/mask_diff.rpt \
	  || { cat $(ECO_FINAL)/mask_diff.rpt; exit 1; }
	cat $(ECO_FINAL)/mask_diff.rpt
	python3 tests/cases/gds_moved_shape.py $< $(TOP) 67/0 $(ECO_FINAL)/moved_shape.gds
	! $(MASK_DIFF) $(BASE_FINAL)/$(TOP).gds $(ECO_FINAL)/moved_shape.gds --held $(ECO_HELD_LAYERS) > $(ECO_FINAL)/mask_diff_bad.rpt
	grep -q "held layers differ: Metal5" $(ECO_FINAL)/mask_diff_bad.rpt
	@echo "mask-diff: the revision's masks pass and the copy with a moved Metal5 shape fails"
