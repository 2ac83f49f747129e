# clock tree stage of release 1.2's run: release 1.1's clock script, with rebuffer chains removed before
# the tree and after the stage's setup repair
# Both placements of this run left a chain of rebuffers in series on lane 2's byte counter: on the
# second, placement's setup repair strung over 60 buf_1 rebuffers from u_sw/u_lane2.g4978 towards
# u_sw/u_lane2.u_pack.cnt_bytes[6], 6 ns of delay, and placement's report read -1.30 ns there. On the
# first, this stage's setup repair strung about 40 buf_2 rebuffers on the same packer's run_length path
# (-1.009 ns after the tree). release 1.1's chain removes such chains only in its closing stage
# (remove_rebuffer_chains, flow/lib/post_route.tcl); until then each stage's repairs and legalization
# work round them. Here they go before the tree is built, and again after the stage's setup repair.
source flow/lib/post_route.tcl
remove_rebuffer_chains 3

proc repair_setup {args} {
  set_dont_use sg13g2_buf_1
  repair_timing -setup {*}$args
  unset_dont_use sg13g2_buf_1
  remove_rebuffer_chains 3
}

source flow/incana_ec/clock.tcl
