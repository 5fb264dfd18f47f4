# Tools of the ECO stages, kept apart from tools.mk so that the layout stages,
# which depend on that file, are not redone for them

# ECO patch logic onto the spare cells' kinds: gatesyn, run as a script
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_MAP = $(GATESYN) $(ECO_MAP_SCRIPT)

# Proof of each cut net of a patch: eqcheck, one small job a cut
ECO_PROVE := tools/eco_prove.sh
