# ------------------------------------------------------------------
# tools.mk
# Tool command lines for the make flow
# ------------------------------------------------------------------

# Synthesis: script, netlist, cell report, SDC, top, sources
SYNTH = gatesyn tools/synth.tcl

# Place and route: one Tcl script a stage, read from the root
PNR = laypnr -exit -no_init -threads $(THREADS)

# Versions, for the build log
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
