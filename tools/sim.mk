# Simulator command lines for the own checks

SIM_SEED ?= 1
SIM_THREADS := 4

# Four-state run: file list, top module, then further files or include folders
SIM_RUN = $(SIM_TOOL) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(1) --top $(2) $(3)

# Gate-level run on the kit's cell models, with their timing paths and checks off
SIM_NETLIST_RUN = $(SIM_TOOL) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify -f $(1) --top $(2) $(3)

# Folder to search for included files
SIM_INCLUDE = +incdir+$(1)
