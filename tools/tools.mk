# Tool commands

# synthesis: the script takes the top, a file list, constraints, SRAM views and an output folder
SYNTH = gatesyn tools/synth.tcl

# place and route: OpenROAD scripts
PNR = laypnr -threads 4 -no_splash -exit

# layout log check: fails where a constraint names nothing or is dropped
CHECK_LOG = tools/check_log.sh

# simulation: sources and options follow
SIM = poppy sim --threads 4

# compiled two-state simulation for unit benches that start from random contents: options and sources follow
SIM_COMPILE = poppy verilate -j 4

# equivalence: a job file follows, which sets its own threads
EQUIV = eqcheck --config

# equivalence of a netlist with the RTL: synth, place, or fault for a netlist with one gate changed,
# and eco-synth or eco for the ECO's synthesized or finished netlist with the patched sources
EQUIV_CHECK = tools/equiv.sh

# versions for the run records
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
