# nlc_tile registers by pipeline stage (Boylebrook-NLC design plan, section Pipeline)
# Each group is a stage or a bank beside the pipeline, followed by regular
# expressions on the register's instance name. Clones keep their original's
# name with a suffix, so they fall into its group. Synthesis flattens the
# sample delay into one vector, sample[0][b], with 12 bits a stage from
# stage 4 (bits 0 to 11) to stage 12 (bits 96 to 107).

# input register and factor selects
group 3 {^stage3_} {^valid\[3\]}
group 4 {/stage4_} {/enable\[4\]} {^valid\[4\]} {^sample\[0\]\[([0-9]|1[01])\]}

# first product
group 5 {/stage5_} {/enable\[5\]} {^valid\[5\]} {^sample\[0\]\[(1[2-9]|2[0-3])\]}
group 6 {/stage6_} {/enable\[6\]} {^valid\[6\]} {^sample\[0\]\[(2[4-9]|3[0-5])\]}

# second product and basis
group 7 {/stage7_} {/enable\[7\]} {^valid\[7\]} {^sample\[0\]\[(3[6-9]|4[0-7])\]}
group 8 {/stage8_} {/enable\[8\]} {^valid\[8\]} {^sample\[0\]\[(4[89]|5[0-9])\]}

# coefficient product
group 9 {/stage9_} {/enable\[9\]} {^valid\[9\]} {^sample\[0\]\[(6[0-9]|7[01])\]}
group 10 {/stage10_} {u_term/product\[} {/enable\[10\]} {^valid\[10\]} {^sample\[0\]\[(7[2-9]|8[0-3])\]}

# adder tree, and the basis on its way to the hold register
group 11 {/stage11_} {u_term/basis\[} {/enable\[11\]} {^valid\[11\]} {^sample\[0\]\[(8[4-9]|9[0-5])\]}
group 12 {^u_adder/sum\[} {^valid\[12\]} {^sample\[0\]\[(9[6-9]|10[0-7])\]}

# subtract, round and saturate
group 13 {^out_data\[} {^out_valid}

# Pin registers of the configuration, the coefficients, the LMS controls and
# the reset. The coefficient pin registers feed stage 9.
group pins {^rst\$} {^pin_}

# LMS accumulators, the sampled word's basis, snapshot bank and readout
group lms {u_accumulator/accumulator\[} {^held_} {^snapshot\[} {^lms_snapshot\[}
