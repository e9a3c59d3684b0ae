# COMMANDS ON PATH
TOOL_COMMANDS = $(SYNTH) $(PNR) $(firstword $(SIM)) $(EQUIV)

# SYNTHESIS
SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_THREADS = 4
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Pad views: $(SYNTH_PAD_VIEW) SOURCE TARGET for synthesis, and
# $(EQUIV_PAD_VIEW) SOURCE TARGET for the reference writer and the checker
PAD_VIEW_SCRIPT = tools/pad_view.py
SYNTH_PAD_VIEW  = python3 $(PAD_VIEW_SCRIPT) --keep-marks
EQUIV_PAD_VIEW  = python3 $(PAD_VIEW_SCRIPT)

# Fails, with the reason from the log, where synthesis left no stages to guide
# the checker: $(call SYNTH_GUIDES_CHECK,SYNTH_DIR)
SYNTH_GUIDES_CHECK = test -s $(1)/stages/hints.lec \
	|| { grep -h "FLOW-008" $(1)/synth.log; echo "$(1)/stages holds no guides"; exit 1; }

# Reference of the RTL for the equivalence checker: $(call SYNTH_REF,OUT,LIBS,SOURCES)
SYNTH_REF = $(SYNTH) ref --top $(TOP) --three-state --threads $(SYNTH_THREADS) $(addprefix -D ,$(DEFINES)) \
	$(addprefix --lib ,$(2)) --findings $(1).findings -o $(1) $(3)

# PLACE AND ROUTE
PNR         = laypnr
PNR_THREADS = 8
PNR_RUN     = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# SIMULATION
SIM         = poppy sim
SIM_THREADS = 4

# Four-state run of a testbench, which fails on $error and $fatal:
# $(call SIM_RUN,TOP,SOURCES,CELL LIBRARIES)
SIM_RUN = $(SIM) --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(2) $(addprefix -v ,$(3))

# Two-state build of a testbench with Verilator's options, as the sign-off
# bench is built: $(SIM_VERILATE) OPTIONS FILES
SIM_VERILATE = poppy verilate

# Options for testbenches passed among the sources of SIM_RUN
SIM_FILE_LIST  = -f
SIM_NO_SPECIFY = -nospecify
SIM_ZERO_START = --x-initial 0
SIM_DEFINE     = +define+

# EQUIVALENCE
EQUIV         = eqcheck
EQUIV_JOB     = tools/equiv.yaml.in
EQUIV_LAYOUT_JOB = tools/equiv_layout.yaml.in
EQUIV_THREADS = 4
EQUIV_WALL_S  = 900
EQUIV_RUN     = $(EQUIV) --config

# Exit status of a proof that found a difference
EQUIV_DIFFERS = 1

# Fills the job template: $(call EQUIV_FILL,TEMPLATE,OUT,LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_FILL = sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(abspath $(3))))'|" \
	-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' $(1) > $(2)
PNR_HOOKS   = tools/pnr_hooks.tcl
