# ----------------------------------------------------------------------
# rtr_core.toml
# Sign-off configuration of rtr_core
# ----------------------------------------------------------------------

include = ["signoff/rtr_core.limits.toml", "signoff/$revision.toml", "signoff/feeds.toml"]
name    = "rtr_core-$revision"

# DRC of the whole layout runs for more than the default 90 minutes.
patience = 2

# CI judges the outline on the placed database (layout = "4_place")
[vars]
revision = "base"
layout   = "6_final"

[files]
synth = "build/$revision/1_synth.v"
odb   = "build/$revision/$layout.odb"
gds   = "build/$revision/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rtr_core.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtr_core.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and are stitched into chains after global placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted and released through the two flip-flops of u_core_reset, with rst_n at the first one's D input only, so the core domain enters and leaves reset on clk edges"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "the ring reset is asserted asynchronously and released through u_ring_reset in the ring clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.req", "u_bridge.ack"]
reason = "four-phase request and acknowledge of cfg_bridge, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["ring_req_write", "ring_req_addr", "ring_req_wdata", "u_bridge.reply_error", "u_bridge.reply_data"]
reason = "request fields are held while req is high and reply fields while ack is high, and each side samples them only after its synchronised strobe"

# ----------------------------------------------------------------------
# Layout decks
# ----------------------------------------------------------------------

# The kit's extra rules took 108 of the 119 minutes of DRC in run r04 and
# found nothing. They are left out, as in a release run of a design over
# 10,000 cells, and run again before the hand-off.
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The steady window of the sustained workload, before its short-packet
# phases
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ----------------------------------------------------------------------
# Throughput of short packets
# ----------------------------------------------------------------------

# FIGURE words_per_kcycle_rotating: two-word logical-address packets
# that change output with every packet, all packets of an input on one
# VC, the lower of the words in and out
[[goal]]
figure = "bench_words_per_kcycle_rotating"
min    = 3960

# FIGURE words_per_kcycle_rotating_path: the same with path addresses,
# words in
[[goal]]
figure = "bench_words_per_kcycle_rotating_path"
min    = 3960

# FIGURE words_per_kcycle_deleted: two-word packets on one VC with
# deleted headers, each input to its own output, words in
[[goal]]
figure = "bench_words_per_kcycle_deleted"
min    = 3960

# FIGURE words_per_kcycle_short: two-word packets on one VC that keep
# their output
[[goal]]
figure = "bench_words_per_kcycle_short"
min    = 3960

# FIGURE words_per_kcycle_four_addresses: two-word packets on one VC whose
# headers rotate four addresses of one output
[[goal]]
figure = "bench_words_per_kcycle_four_addresses"
min    = 3960

# FIGURE words_per_kcycle_rotating_long: logical-address packets of 3 to
# 6 words that change output with every packet, all packets of an input
# on one VC, the lowest over the four lengths of the lower of the words
# in and out
[[goal]]
figure = "bench_words_per_kcycle_rotating_long"
min    = 3960

# FIGURE words_per_kcycle_two_outputs: inputs 0 to 3 with logical-address
# packets of 2 to 8 words on both VCs, each VC of an input to an output
# of its own, the lower of the words in and out against 2,000 less 1%
[[goal]]
figure = "bench_words_per_kcycle_two_outputs"
min    = 1980

# FIGURE words_per_kcycle_one_word_path: one-word path-addressed packets
# on one VC, each input to an output of its own, the lower of the words
# in and out
[[goal]]
figure = "bench_words_per_kcycle_one_word_path"
min    = 3960

# FIGURE words_per_kcycle_one_word_rotating: the same packets with a new
# output for every packet, packet k of input i to output (i + k) mod 8,
# held to full rate as with a fixed output
[[goal]]
figure = "bench_words_per_kcycle_one_word_rotating"
min    = 3960

# FIGURE words_per_kcycle_two_outputs_mixed: the traffic of
# words_per_kcycle_two_outputs over 20,000 cycles, with inputs 0 and 2
# sending each packet whole and inputs 1 and 3 choosing the VC of every
# word at random
[[goal]]
figure = "bench_words_per_kcycle_two_outputs_mixed"
min    = 1980

# FIGURE words_per_kcycle_two_outputs_random: the same with every input
# choosing the VC of every word at random
[[goal]]
figure = "bench_words_per_kcycle_two_outputs_random"
min    = 1980

# FIGURE words_per_kcycle_stream_behind_packet: one-word path-addressed
# packets on VC 0 of every input, each to an output of its own, started
# while a path packet of 8 to 40 words of that input leaves on VC 1 and
# measured over 3,000 cycles once every such packet has left, the lower
# of the words in and out
[[goal]]
figure = "bench_words_per_kcycle_stream_behind_packet"
min    = 3960
