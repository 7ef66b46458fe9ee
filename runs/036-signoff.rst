Run 036: whole sign-offs of run 035's layouts
=============================================

The layouts of run 035 were signed off in the working build folder, where
they had been built from the committed files. This is not a clean run: the
sign-offs did not start from an empty build folder, and ``make signoff`` was
not called as one command. A short script ran the steps of ``make
signoff-runs`` one after another in the order A0, B0, F0, G0, C0, E0, D0, so
that the oldest and the newest revisions came first, each once its recorded
partial runs of run 035 had ended. ``make signoff-checks`` ran beside it at a
lower priority, with the same step folder, and the recorded runs of the last
levels and one CI run (below) shared the machine during A0's, B0's and F0's
sign-offs.

Every whole sign-off used the release bars (``--release``).

=====  ==========================  =======  ==========================================
level  verdict                     seconds  main figures
=====  ==========================  =======  ==========================================
A0     SIGNOFF PASS, 30 checks     3,712    setup +0.315 ns, hold +0.081 ns, 87.4 mW,
                                            IR 0.083%, 0 DRC markers, mutants 27 of 30
                                            and 17 of 20
B0     SIGNOFF PASS, 31 checks     2,458    frozen 17 of 17, 82 nets rerouted, no cell
                                            added, removed, resized or moved
F0     SIGNOFF PASS, 30 checks     2,742    setup +0.521 ns, hold +0.069 ns, 52.4 mW,
                                            IR 0.065%, 0 DRC markers
G0     SIGNOFF PASS, 31 checks     2,293    frozen 17 of 17, 114 nets rerouted, no cell
                                            added, removed, resized or moved; setup
                                            +0.521 ns, hold +0.069 ns, 52.5 mW
C0     not run
E0     not run
D0     not run
=====  ==========================  =======  ==========================================


A0's sign-off::

  SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
  slack      39 of 39 items passed
  rtl        not a full proof: 139 of 31171 compare points rest on 20000 random cycles
  mutants    survivors: u_bcast.group_valid never reset, the timing integrator's
             limit bit 16, gen_lane[20] acc_i[21] stuck at 0, u_store.passes_left
             never reset, capture end without state == CAPTURE,
             u_cdc.u_request_sync.q never reset
  ir         static, with ideal supplies: VDD over its 118 pin shapes on TopMetal1

These are the six survivors that ``tb/README.rst`` lists for A0's RTL before
the mend, and B0's are the same. F0's and G0's sign-offs kept release 1.5's
six survivors of F0 (the table-write decode among them), and G0's rtl check
rests 145 of 25,681 compare points on random cycles. The bench check noted that the runs take 57 s in all, over the 40 s
that it asks for.

Own checks
----------

The own checks of ``make signoff-checks`` (90 steps) ran from 22:20 to 00:38
by the machine's clock beside the sign-offs, and every step left exit status
0, among them:

* the floorplan, spare and scan rules on all seven routed layouts, and
  A0's and C0's 243 signal pins against release 1.5's (``a0-pins-held``,
  ``c0-pins-held``)
* the complete equivalence proofs of the seven final netlists: A0 to D0
  4,465 of 4,465 compare points, E0 4,654, F0 and G0 2,638, each in 8 to
  18 s on four threads
* B0's layer XOR against A0 (35 layers compared in 1,092 s, only metal and
  via layers differ) and G0's against F0, with their probes
* B0's and G0's except lists against their touched-net reports, G0's reach
  check with its probe, and G0's spare list
* the abstracts of D0 and E0 against C0's (245 pins and 426 shapes equal),
  F0's on the strap pitch (245 pins and 392 shapes) and G0's against F0's
  (245 pins and 406 shapes)
* the bound assertions of A0, B0, D0, E0, F0 and G0, with A0's eleven runs
  in 89 s four at a time, the long loop-limit runs, scan shift, the
  four-state reset checks, TopMetal2 spacing, the region fill of C0 to F0
  (fullest lane regions 45.7%, 48.2%, 48.2% and 48.3%), and the survivor
  proofs and probes of E0, F0 and G0

After that run, a ``make -n -p`` call that listed the step names ran the
``$(MAKE)`` lines of ``signoff-checks`` as a dry run, since make runs such
lines under ``-n``, and ``scripts/run_step.sh`` wrote the dry run's logs and
statuses over those of the real steps. The excerpts above were read before
that. The own checks were then run again into a folder of their own
(``build/signoff/steps2``) at the lowest priority, and when this record was
written 75 of their 90 steps had passed and none had failed. The run was
then stopped for the landing.

Steps after the sign-offs
-------------------------

The clock steps of A0, B0, F0 and G0 passed. G0's change timing gives the
worst setup path through the change at +0.767 ns (func, slow), from
``u_fft_rx.beat_count[4]`` into ``u_diff.late[13]``, against +1.440 ns in
release 1.5. ``g0-hold`` failed::

  compare_hold: fast, 50 endpoints compared, 1 equal, 5 better, 44 worse, worst 0.0717 ns at u_fft_rx.beat_data[46]$_DFF_PP0_/D
  compare_hold: slow, 50 endpoints compared, 0 equal, 8 better, 42 worse, worst 0.2714 ns at u_fft_rx.beat_data[46]$_DFF_PP0_/D
  compare_hold: FAIL u_fft_rx.beat_data[12]$_DFF_PP0_/D from fft_data[12] lost 0.0273 ns, more than 0.02 ns

At the slow corner ``fft_data[12]`` reads +0.3006 ns against F0's +0.3279
ns. At the fast corner the same endpoint lost 8.9 ps (+0.0850 against
+0.0939 ns), within the tolerance, and the sign-off's own hold check passed.
The cause was not traced before this record was written, so G0 is not
signed off, and the miss stands in ``tb/pending``.

CI
--

A clean clone of commit 50c7536 passed ``.ci/run`` with an empty HOME, all
37 steps in 2,328 s, at the lowest priority beside A0's sign-off.

Not run
-------

* The whole sign-offs of C0, E0 and D0. C0's had just started and was
  stopped for the landing of this commit, and E0's and D0's had not started. Their layouts passed every own check and their
  recorded partial runs (run 035), but they are not signed off.
* ``make views`` for A0 and B0; C0's to G0's views were written for the pin
  checks only.
* The kit's extra DRC rules and the DRC density rules, on every layout.
* A clean clone's ``make signoff``.
