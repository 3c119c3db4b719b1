Run 041: late change 2's synthesis and its count against the spares
====================================================================

The patched copy (1.4's with ``eco/eco2/``) was synthesized with the unchanged
synthesis script (``make eco2-synth``) and compared with 1.4's netlist
(``make eco2-compare``) on commit ``7c04ce1`` with the stage scripts on top.

=============================== ================ =================
Figure                          1.4              1.7
=============================== ================ =================
Cells, of them registers        32,403, 6,143    32,599, 6,149
Area of cells and memories      1,303,171 um2    1,304,474 um2
Estimated setup slack           +0.23 ns         +0.08 ns
=============================== ================ =================

The comparison takes the registers that only the new netlist has when a
changed pattern names them, here the six bits of the gain register, and cuts
the inputs of the output register, the buffer entries and the gain register.
Every other register, memory and output is proved equal, register by
register:

::

    added: 6 registers that only the new netlist has (u_back.u_egress.gain_i[0]$_DFFE_PP0P_, ...)
    structure: 124 inputs of the changed registers differ
    structure: 3229 of 21099 other register, memory and output inputs are built of other gates
    structure: the changed cones hold 132 gates in the base netlist and 400 in the new one
    PASS  function: outside the cones of 136 registers (u_back.u_egress.out_data*,
          u_back.u_egress.g_entry*.held*, u_back.u_egress.gain_*) the new netlist equals the base

The 124 changed inputs are the data inputs of the output register and the
buffer entries for 30 bits of each lane. Bits 15 and 31, the sign bits, and
the type bits 32 and 33 load their result beat register as before: a stage
that saturates keeps the sign, so synthesis found the gained sign equal to
the input's.

The patch (``make eco2-patch``) takes the logic in front of the entries' data
inputs and the gain register, back to registers, from the new netlist: 263
cells, from 42 register outputs (34 result beat bits, ``result_valid``,
``advance`` and the six gain bits). By cell: 60 ``o21ai``, 53 ``inv_1``, 43
``a22oi``, 37 ``nand2``, 14 ``a21oi``, 17 buffers and 39 others. The spares
within 100 um of the egress registers give:

=========== ============ =================================================
Kind        Free spares  Needed by the patch
=========== ============ =================================================
flop        8            6 (the gain register)
mux         8            none as such; the shifters are 43 ``a22oi`` and
                         60 ``o21ai`` with their inverters
nand, nor   16, 16       37 ``nand2``, 9 ``nand3``/``nand4``, 7 ``nor``
inv         16           55
aoi, oai    8, 8         18 ``a21oi``/``a221oi``, 60 ``o21ai``
xor, buf    8, 8         4 ``xor``/``xnor``, 17 buffers
=========== ============ =================================================

So 120 free spare cells in reach stand against 263 gates of kinds they only
partly have, and the change is made with new cells on every layer up to
Metal5. The flops are spares: six of the eight free spare flops in reach, the
nearest first, all within 95 um of the egress registers.

Unchecked here: the new netlist's timing is the synthesis estimate, which
counts no layout; the ECO's placed and routed paths are in runs 042 and 043.
