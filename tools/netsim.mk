# Netlist simulation options

SIM_THREADS ?= 2
NETLIST_SIM_FLAGS = -nospecify --threads $(SIM_THREADS)
