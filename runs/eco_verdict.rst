Make signoff with the ECO's verdict (eco_verdict)
=================================================

Commit 24ff2a6 gives the top's ECO a verdict on its last round: the
extraction after the third round is read by ``flow/lib/eco_verdict.py``,
and a slew or capacitance violator, a negative setup or hold slack or a
router marker brings a fourth round, and after it a fifth (Implementation
flow notes, section ECO on the routed top). Each round now writes a
database of its own, so a stopped run goes on from the round that it
stopped in.

How it ran
----------

``make signoff`` with its defaults (THREADS=8, the top's ECO route on 12
threads) in a fresh clone of 24ff2a6, under ``env -i`` with an empty home
folder, in the build folder of run clean_head_2. Its stamps compare content,
and no input of the processor's stages, of the top's stages to the detailed
route or of the top's first ECO round differs between that run's commits
(1a36551 and 2860462) and 24ff2a6, so make reran none of them: they are
clean_head_2's, built from a clean checkout on this machine. The first
round's database (ECO at 2860462, same ``eco_top.tcl``) was kept, and the
run began with the extraction before round 2.

===================================  ===============  ==========================
step                                 time             result
===================================  ===============  ==========================
processor ``signoff run --release``  11:44 to 12:24   SIGNOFF PASS, 29 passed
top, ECO round 2                     11:44 to 12:17   0 markers, peak 27.2 GB
top, ECO round 3                     12:17 to 12:44   0 markers
top, extraction after round 3        12:44 to 12:46   verdict clean
top, final stage and GDS             12:46 to 12:51
top ``signoff run --release``        12:51 to 13:53   SIGNOFF PASS, 30 passed
scan shift, layout scripts, handoff  12:51 to 14:06   passed
flat timing and clock check          14:06 to 14:11   passed
===================================  ===============  ==========================

``make signoff`` ended with status 0 at 14:10:57, 2 h 26 min after it began.
Scan shift passed at both levels (8 chains of the processor, 9 of the top),
the floorplan and utilization checks passed, and ``make handoff`` wrote the
views of both levels and passed its port check. Flat timing met every group
of every instance in ``func`` and ``shift`` at SS and FF; over the whole
design in ``func`` setup reads +10.9 ps at SS and hold +3.6 ps at FF. The
clock check clocked all 79,777 clock pins and measured 9 hops.

The ECO
-------

Figures of the ECO's own extraction before each round and after the last
(``reports/eco_summary.txt``):

=======================  ========  ========  ========  ========
figure                   before 1  before 2  before 3  after
=======================  ========  ========  ========  ========
setup WNS SS (ps)        -22.0     +43.3     +52.0     +51.8
hold WNS FF (ps)         +1.3      +12.2     +12.2     +12.2
hold WNS SS (ps)         -18.9     +15.3     +15.5     +15.5
slew violators           12        0         1         0
capacitance violators    0         0         0         0
instances                46,878    47,032    47,039    47,040
router markers           0         0         0         0
=======================  ========  ========  ========  ========

Round 2 found five hops within 40 ps of the limit (none over it), routed
the nine nets beside them again and added seven cells, and left a slew
violator that was not there before it: the hop ``net4949`` read 324.7 ps
at its far end, where the extraction before round 2 had not listed it among
the hops above 280 ps. Round 3 handed that hop's partition pin to a branch
buffer (``eco3_branch_1``), and the extraction after it read no violator, so
the verdict was clean and rounds 4 and 5 did not run. In this run the new
step therefore repaired nothing. What it shows is that a round can leave a
violator where the extraction before it had none; before 24ff2a6 such a
violator from the last round went to sign-off unrepaired. Whether that is
what happened in the two outside builds of 1a36551 is not known, since
their databases were not available.

The extra round, tried
----------------------

To see the verdict bring a round on a routed top, make was run again in a
build folder of its own with ``TOP_ECO_ROUNDS="1 2"`` and
``TOP_ECO_MORE_ROUNDS="3 4"``, from a copy of this run's round-2 database
(``make -o build/ldpc_decoder/5_3_eco_2.odb build/ldpc_decoder/5_3_eco.odb``
in a clone of f25cd3f, 14:36 to 14:58). The extraction after round 2 gave
``eco verdict: another round: slew violators 1``, the recipe ran round 3 as
its first extra round (the same edits as above: ``net4949`` branched), and
the extraction after it gave ``eco verdict: clean``, so round 4 did not run.
Its ``5_3_eco.odb`` equals this run's byte for byte, and its summary holds
the same four columns.

Sign-off of the top
-------------------

SIGNOFF PASS with ``--release``, 30 passed (not applicable: frozen, antenna,
rebuilt, faults), record 19 of 19:

==========================  ==============================================
figure                      value
==========================  ==============================================
setup WNS SS                +51.8 ps (``u_entry/send_count[3]_reg`` to
                            ``u_entry/hin_word[25]_reg``)
hold WNS FF                 +12.0 ps (``scan_in[2]`` to
                            ``u_entry/g_slot[24].word[0]_reg/SI``)
hold WNS SS                 +15.5 ps
worst slew                  314.2 ps at SS at ``clk_top_return_gap0/A``
                            (limit 320 ps); 0 pins over at SS, TT and FF
IR drop                     1.09% VDD, 1.88% VSS (at most 2.4%)
power                       308 mW (TT, workload run)
routing, DRC, LVS           clean (0 opens, 0 shorts, 0 rule violations)
payload                     8.9989 Gb/s
==========================  ==============================================

The ECO's last extraction read the same 314.2 ps on the clock trunk's hop
into ``clk_top_return_gap0`` as sign-off did. ``wire4361/A``, the pin of the
outside builds' miss, is not among sign-off's slew violators here; it is
the input of a ``BUFx16f`` in column gap 1.

Not run
-------

The run did not begin from an empty build folder: the processor, the top's
stages to the detailed route and the first ECO round are those of run
clean_head_2 at 1a36551 and 2860462, kept by their stamps. Rounds 4 and 5
did not run in the run itself; an extra round was seen only in the trial
above, where it ran as round 3, and a fifth round has never run. The outside
builds' miss at ``wire4361/A`` was not reproduced, so it is not shown that
the verdict would have caught it: it would if the ECO's extraction read
that pin over 320 ps, as it read sign-off's worst pin here.
