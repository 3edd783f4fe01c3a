# Unpacked arrays leave the reader as memories. Mapping them to registers here, ahead of the
# memory passes that merge and widen them, keeps the RTL's element names on their flops.
opt_clean
memory_collect
memory_map
opt_clean

# Registers are kept as the RTL writes them, so that equal registers in different collars stay
# beside their own macros and every register keeps its name through flattening.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}

# Every seed of the reciprocal square root lies between 16,514 and 32,767, so bit 14 of the first
# Newton stage's estimate pipeline is one once the pipeline is loaded. The fine step of synthesis
# folds the seed table and then ties that bit's flops to a constant despite keep, since they have
# no initial value, and the RTL's registers are left without a partner. A kept buffer in front of
# their D pins keeps them as the RTL writes them.
techmap -max_iter 1 -map [file dirname $::env(SYNTH_CANONICALIZE_TCL)]/synth_keep_d.v \
  {dcu_normal*/n:$memory?g_newton?0?.estimate_pipe*}
