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

# Simulation in four states with the cells' delays off:
# $(call simulate,LIBRARY FILES,SOURCES,TOP,PLUSARGS)
SIM_THREADS ?= 4
simulate = poppy sim --threads $(SIM_THREADS) -nospecify $(addprefix -v ,$(1)) $(2) --top $(3) $(4)
