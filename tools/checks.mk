# Tool commands of the project's own checks

# Netlist simulation
# The kit's cell models carry zero delays in their specify blocks, which
# the simulator leaves out.
simulate_netlist = $(SIMULATOR) sim -nospecify --threads 1 --seed 1 --top $(1) $(addprefix -D,$(2)) $(3)

# RTL simulation in four states
# The RTL has no timescale of its own and takes the bench's.
simulate_rtl = $(SIMULATOR) sim --timescale 1ns/1ps --threads 1 --seed 1 --top $(1) $(2)
