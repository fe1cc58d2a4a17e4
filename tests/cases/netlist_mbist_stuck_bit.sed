# Stuck-at-1 cells in a run-time copy of the kit's two-port core model: an instance whose
# P_FORCE_ERROR is set stores the ones of P_ERROR_PATTERN at every write.
s/^\( *\)mem_arr\[\([AB]\)_ADDR_MUX\] <= \(.*\);$/\1mem_arr[\2_ADDR_MUX] <= \3 | (P_FORCE_ERROR ? P_ERROR_PATTERN : '0);/
