Scan shift and four-state reset simulations
===========================================

Scan shift
----------

We ran ``scripts/scan_shift.sh`` on ``3_place.odb`` of the placed run at
``WINDOW_DEPTH`` 48, written out as Verilog by OpenROAD. The script traces
each chain from ``scan_in[i]`` to ``scan_out[i]`` through the netlist, then
simulates the netlist in Icarus with cell models that Yosys builds from the
kit's typical Liberty. ``scan_en`` is 1, both clocks run at 10 ns and both
resets are held high. A different random stream goes into each chain, and
the bench finds the cycle at which each ``scan_out`` starts to follow its own
stream. That cycle and the inversion must equal the traced length and its
parity, and every later sample must match.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - output
     - bits compared per chain
     - result
   * - 0 to 6, 8 to 14
     - ``clk``
     - 1,191
     - inverted
     - 257
     - pass
   * - 7
     - ``clk``
     - 1,190
     - true
     - 258
     - pass
   * - 15
     - ``reg_clk``
     - 82
     - true
     - 1,366
     - pass

All 17,946 scan flops are on a chain. The run took 4 min 4 s on one thread
(netlist and trace 4 s, compile 31 s, shift 209 s)::

   chain 7: pattern returns after 1190 cycles, true, 258 bits checked
   chain 15: pattern returns after 82 cycles, true, 1366 bits checked
   SCAN SHIFT PASS: 16 chains of build/scan/3_place/3_place.v

To see the check fail, we swapped the ``SI`` connections of the flop at position 600 (from 0) of chain 3
(``window.order[3015]``) and of the one at the same position of chain 4 (``window.order[1405]``) in a
copy of the netlist. Both the trace and the simulation report the two chains,
and the script exits with status 1::

   FAIL chain 3: chain ends on scan_out[4] after 1191 flops
   FAIL chain 3: its pattern never reaches scan_out[3] (0 of the last 128 samples are X or Z)
        scan_out[3] carries the pattern of scan_in[4] after 1191 cycles
   SCAN SHIFT FAIL (2 chains)

Four-state reset
----------------

``scripts/xprop_reset.sh`` compiles the RTL from ``design.json`` with the
macro models and the clock gate model in Icarus, with no initial values
anywhere. ``reg_rst_n`` is low for 4 ``reg_clk`` cycles from the start.
``rst_n`` is low for 4 ``clk`` cycles across the first ``reg_clk`` edge. Every
input is idle. From the second edge after each internal reset is asserted
until 300 cycles of its clock after the release, ``db_ready``,
``fetch_req_valid`` and ``grant_valid`` (on ``clk``) and ``reg_ack`` (on
``reg_clk``) must be 0 or 1. ``db_ready`` must stay low for the 128 cycles of
the context clear and rise before cycle 300.

Icarus 13.0 does not compile the RTL as it stands, so the check fails. It
stops on a variable index into the outer dimension of a two-dimensional packed
array, followed by a further select:

.. list-table::
   :header-rows: 1

   * - file
     - line
     - construct
   * - ``txsch_ready_set.sv``
     - 369
     - ``class_mask[g][wake_class]`` read in an ``always_comb`` loop
   * - ``txsch_ctx_banks.sv``
     - 249 to 253
     - ``write_data[b][15:0]`` and the other fields written in an
       ``always_comb`` loop (Icarus aborts here)
   * - ``txsch_commit.sv``
     - 134
     - ``slot_qid[j][2:0]`` read in an ``always_comb`` loop

Icarus also reports the sensitivity of constant part selects in
``always_comb`` as not fully supported. This makes a process wake more often
and changes no result, so the script does not count it.

The script takes replacement files by name. With copies of the three files
under ``build/xprop/probe/``, each with the select split through a
temporary vector, and ``rtl/`` untouched, the check passes in 3 s::

   unknown samples: db_ready 0, fetch_req_valid 0, grant_valid 0, reg_ack 0
   db_ready rose 129 cycles after the reset release
   RTL assertion failures: 28 before the reset acted, 0 after
   XPROP PASS

To see this check fail, we also replaced ``txsch_doorbell.sv`` with a copy
that lacks the reset of ``write_valid``. ``db_ready`` then goes to X when the
clear ends, and the script exits with status 1::

   FAIL db_ready is x at 159468 ps, clk cycle 137
   unknown samples: db_ready 172, fetch_req_valid 0, grant_valid 0, reg_ack 0
   FAIL db_ready did not rise within 300 cycles of the reset release
   XPROP FAIL

A replacement that names no file of the design also fails.

Scan shift on the tree netlist of run r10
-----------------------------------------

``bash scripts/scan_shift.sh`` on the clock-tree database of run r10 (RTL of
commit 98e7c61, with 1,910 hold buffers and the clock tree) wrote the
netlist, traced 11,965 scan flops on 16 chains (792 or 793 flops on each
``clk`` chain, 82 on chain 15) and shifted the pattern through every chain in
146 s of simulation::

   chain 15: pattern returns after 82 cycles, true, 968 bits checked
   SCAN SHIFT PASS: 16 chains of build/scan/r10_4_cts/r10_4_cts.v

Not run or not checked
----------------------

* The scan shift has not run on a routed netlist (``6_final.v``), which does
  not exist yet.
* The four-state check passes only on the rewritten copies. On ``rtl/`` it
  fails at compile time until the three constructs are changed or another
  four-state simulator is chosen.
* RTL assertions fail 28 times on unknown state before the reset has acted.
  The script reports those and fails only on assertions after that point.
* Only the two resets together, from an idle start, are simulated. Resets in
  mid-traffic and each reset alone belong to the functional testbench.
