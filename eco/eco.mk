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
