The limit of 16 fetch requests
==============================

Commit 896fd4c changes the interface specification (Throughput and latency)
and the plan (Window reach). No RTL, constraint, flow or test file changed, so
release 4.1's layout and sign-off (runs 038 and 039) stand for this head.

- The documents now count a request as open from the cycle in which it is
  offered through the first cycle with ``fill_ready`` high after the cycle in
  which its last beat is taken, and say that a request is offered only in a
  cycle that follows one with fewer than 16 open, and that a request held by
  the limit is offered in the cycle after the first such cycle. The earlier
  wording (a request outstanding until the cycle after its last beat, and a
  wait of at most three cycles after that beat) did not describe the block.
- The rule was read in the fill unit's RTL: the fill port register passes a
  beat on in the first cycle with ``fill_ready`` high, the queue entry is freed
  in that cycle, the queue's full flag is a register that follows a cycle
  later, and the fetch request register one cycle after that. The cycle counts
  are the ones found in verification of commit 9bc4296. They were not simulated
  again here.

The early run on the synthesized netlist was tried again (``make early
EARLY_INPUT=build/vdec/synth/vdec.v``, signoff 1.6d, 82 s). It still reports
that ``set_false_path -to scan_out`` (constraints, func mode) matches no path,
so the tool row stays:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 81 s
           fail paths: 1 of 18 exceptions match no path in any mode:
           set_false_path at constraints/func.sdc:78
   PASS  constrained  19 of 19 items passed, 80 s
   PASS  sdc          22 of 22 items passed, 81 s
   figures: timed_endpoints=30613 exceptions=18 excepted_endpoints=7138 max_delays_ns=1.8

CI passed 12 of 12 in 583 s at 8 threads with an empty environment on a
clean clone of 896fd4c.
