Equivalence with the RTL: 33 points on random cycles
====================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register, and falls back on random cycles for any point that it cannot prove.
In the sign-off run of record ``clean_833f17e`` (signoff 1.6d) it passed, and
``report.json`` gives these two of its items and this note::

   registers: 13658 of 13691 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 33 of 42445 compare points rest on 20000 random cycles
     (u_coef_buffer.g_entry[0].spread[26], u_coef_buffer.g_entry[0].spread[53],
     u_coef_buffer.g_entry[0].spread[80] and 30 more)

The release run (record ``release_833f17e``) gave the same items and note, and
its ``rtl/points.txt`` is identical. The ``equiv`` check of the same run proved all
13,597 registers of the final netlist equal to the synthesized one, so the 33
points lie between the RTL and synthesis.

Points
------

``build/signoff/rtl/points.txt`` lists each of them as ``undecided
registers``. They fall into four groups, and every one of them holds 0.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - Points
     - Count
     - Bits
   * - ``u_coef_buffer.g_entry[0..3].spread[26]``, ``[53]``, ``[80]``
     - 12
     - top bit of each edge spread in the four buffer entries
   * - ``u_walker.coef_spread[26]``, ``[53]``, ``[80]``
     - 3
     - the same bits in the walker's coefficient register
   * - ``u_walker.coef_spread[0..3]``, ``[27..30]``, ``[54..57]``,
       ``[81..84]``
     - 16
     - four low bits of each of the four spreads in the walker's register
   * - ``u_setup.m1_x_lo[14]``, ``u_setup.m1_y_lo[14]``
     - 2
     - sign bit of the box's low bounds

The tool prints the walker's bits 1 to 3 of each spread with the netlist's
``_reg`` suffix (``u_walker.coef_spread[1]_reg``) and the others without it.

Cause
-----

The proof was not cut short by a deep cone. The last question that the check
put to ABC held 13,549 compare outputs over 36,380 AND gates, and it came back
in ``abc.rest.aig`` with no gate left and every output at 0, with no case in
``abc.cases``. So the undecided points are not ABC's. What the 33 have in
common, below, is that each is a register without reset that only ever holds
0 once loaded: a proof can show that such a register keeps its value, but not
that it starts at 0, which would explain the note.

Each of the 33 is such a register. In both the synthesized and the final
netlist, 30 of the 13,597 flops have their D input on a tie-low cell, and they
are exactly the buffer's 12, the walker's 16 low bits and setup's 2. The
walker's three top bits load only the four entries' top bits, selected by
``take_pointer``. None of them has a reset. The design reads each only after
loading it, which the bench, the gate-level runs and the random cycles bear
out but nothing proves.

The constants have three sources.

- Every spread is 112 (\|a\| + \|b\|) of its two gradients, a multiple of 16,
  so its four low bits are 0 for any input. Synthesis removed the entries'
  registers for those bits, but the walker is a module of its own and kept its
  copies with a tied D input.
- Setup sends each 19-bit edge gradient sign-extended into a 20-bit field of
  the record, so bits 19 and 18 are one net. Synthesis ties the two ports
  together in the coefficient buffer, and the netlist keeps one fold register
  for both (``fold_walk[139]``, and no ``fold_walk[138]``, for each of the six
  gradients). With \|a\| and \|b\| at most 2^18, an edge spread is at most
  58,720,256, below 2^26, so mapping ties bit 26 of each edge spread low. In
  the RTL the two fold registers stay apart and are equal only because they
  always load the same value.
- A low bound of the box is the larger of the box edge and the scissor, which
  is unsigned, so it is never negative and its bit 14 is 0 for any input.

The synthesis log of the same build shows the tie in the buffer::

   21.5.4. Executing OPT_HIER pass.
   Replacing 33 input terminal bits with tie-togethers in module 'macoma_coef_buffer$macoma_rast.u_coef_buffer'
   Disconnected unused output terminal '\record_walk [139]' in module 'macoma_setup$macoma_rast.u_setup'

It has the same line for bits 159, 179, 199, 219 and 239.

What was run
------------

Sign-off was not run again. Everything below reads the files of record
``clean_833f17e`` or runs Yosys 0.69 and its ABC on copies of them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ABC reads the check's last question and its remainder
       (``rtl/abc.aig``, ``rtl/abc.rest.aig``)
     - 13,549 outputs and 36,380 AND gates asked. The remainder has 0 gates
       and all 13,549 outputs at 0.
   * - Flops whose D input is a tie cell's net, in ``build/flow/synth.v`` and
       ``build/backend/final.v``
     - 13,597 flops in each, 30 tied low, none tied high. The D input of
       ``u_walker/coef_spread[26]``, ``[53]`` and ``[80]`` reaches only the
       entries' spread bits of the same index and ``take_pointer``.
   * - Fold registers in the same netlists
     - 328 of 341. Missing are bits 138, 158, 178, 198, 218 and 238 (merged
       with the sign bit above each) and 316 to 322 (unread).
   * - Yosys ``sat`` on ``macoma_coef_buffer``, flattened, with its flops as
       free inputs
     - Bits 26, 53 and 80 of ``corner_spread`` are 0 when each gradient's bits
       19 and 18 are equal (proof). With them free, a = b = -2^19 gives a
       spread of 117,440,512, with bit 26 set. The 16 low bits are 0 for any
       record (proof).
   * - Yosys ``sat`` on ``macoma_setup``, in the same way
     - ``box_x_lo[14]`` and ``box_y_lo[14]`` are 0 for any input (proof).
       ``box_x_hi[14]`` is not (case found).

The first of the two ``sat`` runs, with a plain model of the ICG cell::

   read_verilog -sv icg.v macoma_clock_gate.v macoma_coef_buffer.v
   hierarchy -top macoma_coef_buffer
   proc; flatten; expose -evert-dff; opt_clean
   sat -prove corner_spread[26] 1'b0 -prove corner_spread[53] 1'b0 -prove corner_spread[80] 1'b0 \
       -set fold_walk[139] fold_walk[138] -set fold_walk[159] fold_walk[158] -set fold_walk[179] fold_walk[178] \
       -set fold_walk[199] fold_walk[198] -set fold_walk[219] fold_walk[218] -set fold_walk[239] fold_walk[238]

Not run: a sequential proof from reset of the 33 points, the check on a
netlist without these flops, and the RTL change below.

What would settle them
----------------------

More effort in ABC would change nothing, since ABC left nothing open. A
``[[retimed]]`` entry would only move more points onto random cycles. The points
go away when the final netlist holds no flop that a tie cell alone feeds.

- In synthesis, each flop whose D input mapping has tied off, and any flop fed
  only by such flops, can be removed and its output tied to the constant. The
  RTL's registers would then have no partner, and the check doubts a constant
  only in the final netlist, so we expect the proof to close. This changes the
  netlist, so it needs a new layout and sign-off.
- In the RTL, at a later release, the bits that are always 0 need not be
  stored: the four low bits of each spread, the top bit of each edge spread and
  the sign bit of the two low bounds. The netlist then loses these 33 flops.
