# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and proof tools
# -----------------------------------------------------------------------------

SYNTH_SCRIPT     := tools/synth.tcl
SYNTH_RUN        := gatesyn $(SYNTH_SCRIPT)
PNR_RUN          := laypnr -exit
EQUIV_RUN        := tools/equivalence.sh
NETLIST_EQUIV_RUN := tools/netlist_equivalence.sh
MUTANT_EQUAL_RUN := tools/mutant_equal.sh
FLOW_HOOKS       :=
ECO_HOOKS        := tools/eco_hooks.tcl
SPARE_MAP_SCRIPT := tools/spare_map.tcl
SPARE_MAP_RUN    := gatesyn $(SPARE_MAP_SCRIPT)
