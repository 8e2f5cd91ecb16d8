# The cells that induction over two steps already proves, the lane's banks among them, are merged before the
# longer induction, which then works on one copy of them. equiv_remove takes out proven cells only.
equiv_induct -seq 2
equiv_remove
opt_clean
