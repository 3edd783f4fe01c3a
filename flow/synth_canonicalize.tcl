# Unpacked arrays leave the reader as memories. Mapping them to registers here, ahead of the
# memory passes that merge and widen them, keeps the RTL's element names on their flops.
opt_clean
memory_collect
memory_map
opt_clean

# Registers are kept as the RTL writes them, so that equal registers in different collars stay
# beside their own macros and every register keeps its name through flattening.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}
