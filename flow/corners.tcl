# Liberty of each corner: standard cells, then the SRAM

set corner_libs(slow) {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
set corner_libs(typ) {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
set corner_libs(fast) {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
