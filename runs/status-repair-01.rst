Repair of the ring-to-core boundary (releases 1.1.1 and 1.2.1)
==============================================================

.. image:: status-repair-01.png
   :width: 400

Three faults were found in the top's crossing and status logic of every
release by verification against ``doc/interface.rst``. None changes a
sample on ``dac_data``. The picture is the grade's top as laid out afresh
with the repair, from the development build.

* A start on the third ``clk`` edge after ``rst_n`` rose was ignored and
  never counted. ``eps_cfg_xfer`` cleared its count of ignored starts while
  the ring reset state read low, and that state comes through a synchronizer
  that is reset with the core, so it reads low for two edges after every
  core reset.
* ``STATUS[1]`` read 1 right behind a ``COMMIT`` frame, then 0, then 1. The
  synchronized ready level still described the previous commit until the
  new commit had crossed to the core and the drop of ready had crossed back.
* ``running`` and ``stopping`` change at one edge at the end of every stop
  (11 to 00) and crossed bit by bit. The one-core-period bound on the
  crossing lets them arrive a core period apart, so a ring edge between the
  two arrivals showed running, not stopping, for one ring cycle.

The repair is ``eco/status.patch``. The core keeps counting ignored starts,
and keeps a waiting ready event, while its link is down (the clear of both
is gone, and the link-down branch applies). ``STATUS[1]`` is ready and not
busy. The engine bits cross as a code that changes one bit a core cycle:
running falls a cycle before stopping, which the ring reads as stopping,
and the two flops have no reset, so a core reset clears them in the same
order on the running clock. The crossing reasons and the comment on the
bound say so for each release.

Tests
-----

Each test fails on the RTL before the repair and passes after it, for
release 1.1 at 7.5 ns and the grade at 6.666 ns (``signoff run ... --only
design,bench`` on patched copies with and without ``eco/status.patch``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - Before the repair
     - After
   * - ``test=reset_start``, one start on each of ``clk`` edges 1 to 8
       after a core reset
     - ``START_IGNORED rose by 0,0,0,1,1,1,1,1, expected 0,0,1,1,1,1,1,1,
       wrong at edge 3``
     - 0,0,1,1,1,1,1,1
   * - ``test=commit``, six ``STATUS`` reads chained behind a ``COMMIT``
     - ``STATUS 00010293 shows busy and ready, expected ready 0 while busy
       (reads: 00010293 00010211 00020212 ...)``
     - 00010291, 00010211, 00020212
   * - ``make status-skew``, one engine bit 7.4 ns late (6.566 ns at the
       grade)
     - ``FAIL 3 of 3756 ring edges showed a state the engine was not in``
       (``3 of 4046`` at the grade), each ``STATUS[3:2] = 01`` with running
       late, in a plain stop or a core reset while stopping
     - ``PASS 3756 ring edges judged, 7 of 48 stop ends sampled the skew
       window``; grade ``4046``, ``9 of 54``

The bench keeps its twelve runs. The new checks sit in ``reset_start`` and
``commit``, whose simulated time grew from 307 to 338 us and from 393 to
405 us. Every run of the bench passes at 6.60, 6.666, 6.70, 7.0, 7.5 and 7.6
ns, and from three random starts and all ones at 6.666 and 7.5 ns, in the
simulator (336 runs). Two planted faults, one undoing the count and one the
ready mask, each fail only their own run, and are ``[[fault]]`` entries of
release 1.1 and of the grade.

``make status-skew`` runs the RTL with a model of ``eps_sync`` that delays
one bit of ``u_core_state_sync`` by a core period less 0.1 ns, the most the
bound allows. It stops the engine at every phase of the clocks (widths in
steps of one core cycle), with a start in the first cycle after the stop, a
plain stop, and a core reset while stopping, first with running late and
then with stopping late. At every ring edge the field that a ``STATUS`` read
would return must be a state that the engine held within three ring periods
and two core periods, and each delayed bit must have been caught in flight
at some stop, or the check fails. ``make status-skew-faults`` runs it on a
copy without the repair and passes only when it fails there. Both run in
``checks-eco``, ``checks-2g4`` and CI. The check does not model a random
resolution of a metastable flop, delays only one engine bit at a time, and
leaves out BIST stops, software starts and ``ring_rst_n``.

Release 1.1.1: metal and via layers
-----------------------------------

``flow/eco/patch.tcl`` maps the repair onto the routed 1.0 top after the
software start of 1.1:

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 40

   * - Change
     - Cell
     - Distance (um)
     - Pins moved
   * - ``ready_wait``
     - ``spare_0_7_0_tiehi_0``
     - 119.4
     - ``_10697_/B1`` from ring_alive
   * - ``ready_linked``
     - 1.0 net ``_01182_`` (core_linked)
     - 5.3
     - ``_10699_/B`` from core_linked_hold
   * - ``ignored_wait``
     - 1.0 net ``net1471`` (!ignored_send)
     - 22.1
     - ``_10928_/A``, ``_10937_/A`` from ring_alive
   * - ``running_reset``, ``stopping_reset``
     - ``spare_0_10_2_tiehi_0``, ``spare_0_9_2_tiehi_0``
     - 135.9, 114.8
     - ``core_status[3]`` and ``[2]`` ``RESET_B``
   * - ``stopping_next``
     - ``spare_0_9_2_mux_0``
     - 125.2
     - ``core_status[2]/D``
   * - ``ready_status``
     - ``spare_0_8_1_mux_0``
     - 257.8
     - ``_10328_/A2`` (read data bit 1)

The first route stopped with ``DRT-0073 No access point for
spare_0_8_2_mux_0/X``, so that spare joined ``flow/eco/blocked_spares.txt``.
Then::

    eco patch: 50 nets changed and unrouted
    NETS 10958 untouched nets, 0 differing; 50 changed, 11 new, 0 gone
    router DRC violations 0, wiring faults 0, antenna violations 0
    base layers 10, differing 0
    eco spares: PASS 11 spares used, 102 of 102 groups keep an unused cell, group reach 121.8 um within 150 um
    eco tracks: PASS 18 groups over 6 layers
    Verdict: EQUIVALENT (exit 0)

The ``nets_rerouted`` goal went from 32 to 50. Five netlists, each undoing
one change, were not equivalent. The placement estimate of the changed
paths keeps at least +2.718 ns of setup and +0.363 ns of fast hold, and the
software start's path gained 0.183 ns (+1.381 to +1.564 ns), since
ring_alive lost three loads. A partial sign-off (``--only
design,equiv,rtl,structure,crossings,frozen,goals,placement,routing,antenna,parasitics,slack``)
passed every check but two. ``rtl`` paired registers by name, and the layout
keeps 1.0's ``core_status[4:0]`` while the RTL names the engine flops
``core_running`` and ``core_stopping``, so it paired ``core_status[2]``
(stopping) with the RTL's ``core_status[2]`` (ready). Those registers are
now under ``[[retimed]]``, which ``equiv`` covers, and ``rtl`` then passed
6 of 6. ``goals`` only missed the figures of checks left out. Setup and
hold were +0.512 and +0.067 ns, as in 1.1.

Release 1.2.1: the grade laid out afresh
----------------------------------------

The grade's top is synthesized and laid out afresh from the repaired RTL by
the same flow (``make grade-final-riomar_eps``, 8 threads). Its partition is
byte for byte that of release 1.2 (sha256 of all nine files of
``runs/release-07.rst``). The first build stopped at the fill, because the
top's fill list named nets of the old layout::

    shapes: FAIL _00613_ is not a net of riomar_eps

The top's list was emptied, the fill built everywhere, and ``make
grade-fill-nets`` chose the nets again from the new layout's own screens
(``--only slack`` runs of both levels for the parasitics). It wrote 555 top
nets, and proposed 8 more partition nets from flat paths. The partition's
list was kept as released, and the fill bound passed without them::

    fill-bound: PASS 243078 endpoints in 18 runs, least slack left 14.2 ps (eps_part-func-slow g_lane[0].u_lane.edge_valid$_DFF_PN0_/D, own path, 653.9 ps before)

.. list-table::
   :header-rows: 1

   * - Grade top
     - 1.2
     - 1.2.1
   * - Setup, slow (``--only slack``)
     - +0.634 ns
     - +0.651 ns
   * - Hold
     - +0.073 ns
     - +0.073 ns
   * - Synthesized cells
     - 7,541
     - 7,514
   * - Fill keep-out nets of the top
     - 590
     - 555

The whole sign-off of both releases is ``runs/release-08.rst``.
