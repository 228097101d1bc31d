Scan shift simulation on the place-5 database
=============================================

The scan shift simulation (``make scan``) writes the netlist out of a placed or routed database with
OpenROAD, traces each chain from ``scan_in[i]`` through SI pins, buffers and inverters to ``scan_out[i]``,
and runs the netlist in Icarus in shift mode (``scan_mode`` and ``scan_en`` high, ``gclk`` and ``fclk`` low,
both reset pins released). Every chain is shifted at once for the longest chain's length plus 256 cycles. At
each falling edge of ``scan_clk`` each ``scan_out`` bit must equal the bit that entered its chain exactly the
traced number of cycles before, inverted once per SDFH and per inverter on the way. The stimulus is 32
alternating bits, a single one among 32 zeros and then a 16-bit LFSR sequence, with a different place for
the one and a different seed in each chain. A wrong bit, an unknown bit, a chain that cannot be traced or a
scan flop that is on no chain fails the run.

The cell models are made at run time from the functions in the kit's SS Liberty (combinational cells and
the SDFH flops). The root clock mux cells, the reset synchroniser flops, the ICG and the two macros use the
models in ``models/``.

Run
---

We ran it on the placed database of run place-5 (commit eec89e9, ``3_place.odb`` of the CI clone). The
simulation runs on one thread::

    make scan SCAN_DB=<clone>/build/flow/results/asap7/bergamot_psw/base/3_place.odb

It passed in 448 s, of which about 400 s is the Icarus run of 2,296 shift cycles::

    chain 0 PASS: 2039 flops, inverting, 258 bits checked
    ...
    chain 7 PASS: 575 flops, inverting, 1722 bits checked
    scan flops PASS: 14851 of 14851 on the chains
    scan: 9 passed, 0 failed

The clock of each chain below is taken from the flow's scan report of that run, whose lengths and first and
last flops agree with the trace.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan_out
     - bits checked
   * - 0
     - gclk
     - 2,039
     - inverted
     - 258
   * - 1
     - gclk
     - 2,039
     - inverted
     - 258
   * - 2
     - gclk
     - 2,040
     - true
     - 257
   * - 3
     - gclk
     - 2,039
     - inverted
     - 258
   * - 4
     - gclk
     - 2,040
     - true
     - 257
   * - 5
     - gclk
     - 2,039
     - inverted
     - 258
   * - 6
     - gclk
     - 2,040
     - true
     - 257
   * - 7
     - fclk
     - 575
     - inverted
     - 1,722

Each chain inverts exactly when it has an odd number of flops, so the cells between the flops and at the
chain ends add no inversion.

Bad netlists
------------

``make scan-case`` breaks the traced netlist in two ways and expects the summary line with failures and
status 1 from each. Both failed as they should on the same database.

With the SI pin of the middle flop of chain 3 left open, the chain cannot be traced. Its flops are then on
no chain and the bench has no length for it::

    scan: fault cut: SI of \u_burst_builder.u_seal_queue.bank1[4][125]$_DFFE_PP_, flop 1020 of 2039 in chain 3, set to ()
    chain 3: stops after 1019 flops
    chain 3 FAIL: missing (stops after 1019 flops)
    scan flops FAIL: 12812 of 14851 on the chains, first off them _157480_
    scan: 7 passed, 2 failed

With the SE pin of the middle flop of chain 5 tied low, the trace is unchanged and the simulation finds it.
That flop loads its functional input instead and held an unknown value for the whole run, so every bit
checked at ``scan_out[5]`` is unknown::

    scan: fault scan-enable: SE of \u_parser.skid_rec0[0][63]$_DFFE_PP_, flop 1020 of 2039 in chain 5, set to (1'b0)
    chain 5 FAIL: 2039 flops, 258 bits checked, 0 wrong, 258 unknown, first after 2039 shifts
    ERROR chain 5: scan_out x, expected 1 after 2039 shifts
    scan flops PASS: 14851 of 14851 on the chains
    scan: 8 passed, 1 failed

The two cases took 851 s together. Before the cases were written, the bench was also given a length one
short for chain 0 and the wrong parity for chain 1 on the good netlist. Both chains failed (118 of 259 and
258 of 258 bits wrong).

Not checked
-----------

- The simulation has no delays, so it checks connection and function only. Shift timing is left to the
  shift mode of sign-off at SS and FF.
- The order of the flops inside a chain is not compared with any list, because two flops that trade places
  still shift correctly. The flow's scan report gives only the first and last flop of each chain.
- Capture (``scan_en`` low) and the reset pins asserted during shift were not simulated.
- The routed database (``6_final.odb``) does not exist yet, so the run on it, which is the default of
  ``make scan``, is still to be done.
