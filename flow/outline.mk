# Written by flow/outline.tcl from 11733.7 um2 of cells.
export DIE_AREA = 0 0 309.474 247.590
export CORE_AREA = 0 0.270 309.474 247.320
