# Options of the router's own for timing repair, which OpenROAD's command doesn't have.
# Hold repair otherwise pads ends that already meet the hold margin as well, which left the top's
# memory write data 33 ps over its 10 ps margin on the mean. Setup repair otherwise sizes every
# cell for slack and area, on paths that met too: at the top's tree stage it resized 3,768 cells,
# 2,540 of them to another Vt, against 3,077 and 1,687 with the option.
set hold_repair_options {-hold_missed_only}
set setup_repair_options {-few_cells}
