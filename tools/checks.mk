# $(call gate_simulate,LOG,TOP,FILES): a four-state run of a netlist with the kit's cell models, their timing
# blocks left out, so every cell is zero delay. The run exits 1 on $error or $fatal, and 124 after ten minutes.
gate_simulate = timeout 600 $(SIM_TOOL) sim -nospecify --threads 1 --seed 1 --top $(2) $(3) > $(1) 2>&1
