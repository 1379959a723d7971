ECO 3: the metal-only stage, its baseline, equivalence and checks
=================================================================

The metal-only stage (plan, section Metal-only ECOs) ran on release 2.0's
routed database, rebuilt by make from the locked sources byte for byte as in
run 021, first with the empty list ``eco/baseline.connections`` and then
with ECO 3's list of run 022. Each run takes about 40 s on 8 threads, most
of it in reading and writing the database.

Baseline and ECO 3
------------------

Lines from the stage's logs::

    baseline  eco: 0 connections in eco/baseline.connections
              eco: 0 nets created, 0 nets touched
              eco: 1 gcell edges over capacity on the incremental global routes
              splice: 0 routed nets joined, 74556 held nets equal to the release's
              eco: dont_touch set again on 475 instances and nets
              eco: 0 design rule markers on the joined layout
              eco: the baseline's DEF equals release 2.0's
    ECO 3     eco: 41 connections in eco/eco3.connections
              eco: 13 nets created, 29 nets touched
              eco: 1 gcell edges over capacity on the incremental global routes
              eco: 74540 nets held, 1464299 shapes
              eco: 0 gcell edges over capacity on the global routes of the 29 touched nets
              eco: detailed route of the 29 touched nets took 4 s
              splice: 29 routed nets joined, 74540 held nets equal to the release's
              eco: dont_touch set again on 475 instances and nets
              eco: 0 design rule markers on the joined layout

The baseline's final DEF is release 2.0's byte for byte, so the stage with
an empty list changes no wire. Its incremental global route reads 1 gcell
edge over capacity, the figure of release 2.0's repaired global routes,
which the database keeps. ECO 3's incremental route of its 29 nets stores no
new congestion marker, so it reads the same edge and adds none. In the
scratch session the 29 nets were routed globally without overflow and in
detail with no marker, among 74,540 held nets whose 1.46 million shapes were
special wires. The rule check of the whole joined layout found nothing.

The touched nets' wiring is about 500 um: 220 um on M5, 99 um on M6, 77 um on
M7, 90 um on M4 and 13 um on M2 and M3, with pin patches on M1. Two pictures,
drawn by ``make eco3-images``, show the 14 spares used (marked) and the
touched nets' wires alone.

.. image:: 023-eco3-layout.png
   :width: 700
   :alt: ECO 3's wires over the whole block

.. image:: 023-eco3-detail.png
   :width: 400
   :alt: spare groups 3 and 20 with ECO 3's wires

Equivalence
-----------

``make eco3-equivalence`` proves ECO 3 in the release's two steps. The
release's placed netlist with the list applied (``net8957`` and ``net9028``,
hold buffers added by the route stage, traced back to ``_015921_`` and
``_014826_``) was proved equal to the patched RTL with ``scan_en`` at 0, in
the copy where ``spare_20_flop`` is named ``u_regs.set_write_conflict``; the
rule on copied clock gates passed; and ECO 3's routed netlist was proved
equal to the placed copy register by register::

    equivalence: build/vdec_eco3/placed/vdec_named.v against the RTL
    Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... scan_en=0 ...
    gate_copies: PASS, 146 clock gates placed and 1474 routed, 0 of the placed clocking more than flip-flops
    equivalence: build/vdec_eco3/final/vdec.v against build/vdec_eco3/placed/vdec.v
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ... clock_gates: as_enables ...

The two steps took 18 s and 3 s. Without the named copy the first step
ended without a proof, as the tools' notes record. The must-fail case
(``make eco3-equivalence-broken``), the list with the read term's address
decode taken from the write strobe, was refused by the first step, which
ended without a proof (exit 2).

Sign-off's own checks agree: in a trial run of ``logic`` and ``timing``
on ECO 3's layout, ``equiv`` (the routed netlist against the patched copy's
synthesized netlist) and ``rtl`` (against the patched RTL, 1,722 of 43,176
points resting on random cycles as for release 2.0) passed, ``frozen``
passed with 0 cells added, removed, moved or resized and 29 nets rerouted,
and with ``netlist`` kept it allowed exactly the 15 changes that the list
names.

Timing of the new paths
-----------------------

``make eco3-paths`` timed the paths through each used spare on sign-off's
parasitics, one mode and corner a session. The worst through any used spare:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - ``func``
     - +40.4 ps, through ``spare_3_nand_1`` into ``register_read_data[1]``
     - +44.8 ps, from ``spare_20_flop``
   * - ``shift``
     - +389.2 ps, through ``spare_3_ao22``
     - +20.2 ps, through ``spare_3_nand_0`` into ``spare_20_flop``

The worst path through the spares is the read multiplexer's, from a ring
node register of the address under the crossing's 888.9 ps bound, with the
spare NAND in the inverter's old place (``eco3-paths``, the tail of
``func_ss.tsv.path``)::

      6.1   50.7   38.0  717.5 v _064287_/Y (AND4x1_ASAP7_75t_SL)
      4.4   79.2   60.2  777.7 ^ spare_3_nand_1/Y (NAND2x1_ASAP7_75t_R)
      0.7   18.6   36.2  813.9 ^ _064289_/Y (AO32x1_ASAP7_75t_SL)
            18.6    0.0  814.0 ^ u_regs.register_read_data[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                   888.9  888.9   max_delay
                   -34.5  854.4   library setup time
                           40.4   slack (MET)

The longest path from a core register, through a set register's bit and the
same NAND, keeps +354.1 ps.

The block's worst setup and hold are release 2.0's (+36.1 ps at SS, +13.3 ps
at FF in both modes, run 024).

Project checks on ECO 3's layout
--------------------------------

Scan shift through the 8 chains (13,154 flops, the used spare flop on chain
6), the clock check (313/53 ps at SS, 193/41 ps at FF), the clock leaves,
the SLVT share (7.2%), the PLL clock-wire check (no clock wire over the PLL
but its pin nets; 248 and 194 signal nets on M6 and M7, as in release 2.0),
the lead check (147/139, 109/108 and 87/89 ps at SS, TT and FF), the spare
check with the list (14 used, 346 left), the four-state reset check of the
patched RTL and the views' model check passed. The VDDPLL drop and the drop
maps read ECO 3's sign-off run (run 024).

Not done: a list that fails to route, to exercise the join's refusal, was not
tried.
