# ============================================================================
# scan_shift.mk : tool commands of the scan shift simulation
# ============================================================================

# $(call CELL_MODELS_RUN,LIBERTY_FILES,MODEL) writes delay-free cell models.
# Clock gates get none and take the kit's model instead.
CELL_MODELS_RUN  = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2)

# $(call SCAN_SIM_RUN,FILE_LIST,TOP,INCLUDE_DIR,DEFINES) runs a netlist from
# x with the specify blocks off, four-state, and exits 1 on $error
SCAN_SIM_RUN     = $(call SIM_RUN,$(1),$(2),-I $(3) $(addprefix -D ,$(4)) -nospecify --timescale 1ns/1ps)
