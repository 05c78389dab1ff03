# REGISTERS STAY APART
# opt_merge folds registers that load the same value (ctx_banks.p2_read_qid
# into issue.p2_qid, the second reader's early fields into the first's), and
# the sign-off comparison with the RTL pairs none of the folded copies, which
# leaves every register behind them unproved (run r15). Keeping the flops costs
# 112 flops and 1.2% of synthesized area.
setattr -set keep 1 t:$*dff*
