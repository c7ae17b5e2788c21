..
   ==========================================================================
   partitions_route_7.rst : batcher rebuilt for the fetch request word
   ==========================================================================

=========================================================
Partitions Run 7: Batcher with the Bank Field Held Once
=========================================================

1 Result
========

The batcher of partitions run 6 met every limit of its sign-off run but
stayed open on the RTL check's random half::

   fail random: 2 differences from the RTL in 64 random runs of 20000 cycles: fetch_request[32] in cycle 0, fetch_request[63] in cycle 0

The fetch request register has no reset and held ``bucket[1:0]`` twice,
in bits 63:62 and in the low bits of the bucket field. Synthesis merged
each pair into one flop, so the netlist could not take the two different
power-up values that the RTL's two copies take. Commit 6d6a84b keeps the
word in a 62-bit register that holds ``bucket[1:0]`` once, and the port
repeats those bits in 63:62. Against run 6's routed netlist the RTL check
then passed (``signoff run --only rtl``, 17,268 compare points), and lock,
design, bench, coverage and mutants passed for the batcher with the same
two listed survivors.

The batcher was then rebuilt from its RTL by make (commit 6d6a84b, eight
threads, the count that flow.mk now sets for it) and judged by the signoff
command on its final database::

   SIGNOFF PASS probe_batcher: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank was not rebuilt. Its RTL and flow are those of run 6, and its
SIGNOFF PASS of run 6 stands.

2 Batcher stages
================

Synthesis gave 33,502 cells (run 6: 33,230). The request word change
removes no flop from the netlist, since synthesis had already merged the
two pairs, but ABC's mapping moved enough to change the count. Each stage
then read close to run 6:

============== ================= ================= ==========
Stage          Setup SS (ps)     Hold FF (ps)      Cells
============== ================= ================= ==========
placement      +9.7 (+3.6)       --                33,682
tree           +13.1 (+13.3)     +14.3 (+9.2)      35,395
global route   +15.7 (+18.7)     +19.5 (+20.0)     37,298
routed         +3.3 (-2.3)       +13.4 (+15.8)     37,298
============== ================= ================= ==========

Run 6's figures are in parentheses. Global route added 1,835 and 64 hold
buffers in its two rounds. Detailed routing ended with no violation. The
routed database met setup at SS, so the ECO stage wrote it on unchanged
and the trim stage found nothing to trim::

   eco: before SS setup WNS     3.3 ps TNS       0.0 ps  SS hold WNS    39.7 ps TNS       0.0 ps  FF hold WNS    13.4 ps TNS       0.0 ps  slew 0  cap 0
   trim: round 1, no endpoint under 2.0 ps of setup with cells to trim

3 Sign-off
==========

Figures of the sign-off run::

   pass setup/func/SS: 0.003274 ns (at least 0), u_directory.released[14]$_SDFF_PN0_/QN to u_window.aged[2598]$_DFF_P_/D
   pass hold/func/FF: 0.013369 ns (at least 0), u_hash.out_key[42]$_DFFE_PP_/QN to u_probe_buffer.u_regfile_low.u_macro/wdata_in[42]
   pass port_skew/func/SS/clk: 0.023672 ns (at most 0.04545), u_probe_buffer.free_map[30]$_SDFF_PN1_/CLK at 0.185, mean 0.2087; 0 of 1180 port registers over
   pass slew/func/TT: 24.134 ps (at most 60), u_hash.out_row_id[12]$_DFFE_PP_/CLK; 0 of 5461 pins over
   pass drop/VSS: 0.67786 % (at most 1), 4.75 mV at u_probe_buffer.u_regfile_low.u_macro (15.304, 111.12)
   pass total: 31.02 mW on the run test=workload, mode func, corner TT

The SLVT share of the final database is 17.9% (``scripts/vt_share.tcl``;
run 6: 19.9%). The mean register clock arrival at SS is 208.7 ps behind the batcher's
clock pin. The top's tree reads it from the new views, which were written
one corner a session after the trim stage.

The new abstract differs from run 6's only in the lower edge of its
routing obstructions (1.057 um against 1.021 um); every pin is where it
was. The top's placement of run 11 carries run 6's abstract, whose
obstructions are the larger.

4 Times
=======

Make ran the batcher alone on eight threads, beside sign-off work:
synthesis to the tree in 22 minutes, global route 34 minutes, detailed
route 43 minutes, ECO, trim, finish, GDS and views 7 minutes, 1 hour 45
minutes in all (run 6, four threads: 3 hours 57 minutes).

5 Open
======

- Setup at SS is met by 3.3 ps (run 6: 16.8 ps after the trim). The flat
  timing of top run 13 missed setup by 8.4 ps on a path into the batcher,
  so a margin this small may show again in the top's flat check.
- The top must be laid out again on this batcher, since its levels check
  needs the batcher's verdict on the same GDS.
