# Entropy coder targets

.PHONY: entropy-smoke entropy-size

# bench runs of the design file in Verilator and Icarus
entropy-smoke:
	blocks/entropy_coder/tb/run.sh

# the flow's synthesis stage alone, then the cell count
entropy-size:
	blocks/entropy_coder/tb/size.sh
