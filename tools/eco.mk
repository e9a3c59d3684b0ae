# SPARE-CELL MAPPING
# Logic of a metal-only change onto the spare types: $(call ECO_MAP,TOP,RTL,LIB,CELLS,OUT)
ECO_MAP_SCRIPT = tools/eco_map.tcl
ECO_MAP = ECO_MAP_TOP=$(1) ECO_MAP_RTL="$(2)" ECO_MAP_LIB=$(3) ECO_MAP_CELLS="$(4)" ECO_MAP_OUT=$(5) \
	$(SYNTH) $(ECO_MAP_SCRIPT)

# ROUTER HOOKS
# The metal-only stage takes the flow's hooks and two of its own.
ECO_HOOKS = tools/eco_hooks.tcl
