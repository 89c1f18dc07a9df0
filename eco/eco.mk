#==============================================================================
# eco.mk : release 1.3, metal-only change on the release 1.2 database
#==============================================================================

.PHONY: eco-src eco-synth

#------------------------------------------------------------------------------
# Patched copy of the sources
#------------------------------------------------------------------------------
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: eco/copy_sources.py $(ECO_PATCHES) $(RTL) $(wildcard tb/*) design.json
	python3 eco/copy_sources.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES))

eco-synth: $(ECO_SRC)/synth/eqic.v
