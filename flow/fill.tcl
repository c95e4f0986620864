# FILL
# Filler cells of every threshold-voltage flavor: the placer fills each gap with the flavor of the cells beside it,
# and stops with DPL-0050 ("No fillers found for RVTN") when a flavor is missing. Only plain fillers go in after
# routing: a decap cell's own shapes can break spacing to the wires already there.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
