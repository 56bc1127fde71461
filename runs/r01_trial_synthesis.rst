=========================================
r01: trial synthesis, four or three lanes
=========================================

The full RTL was synthesized flat with ``make synth`` at commit ``11bbff2``, once with ``LANES=4`` and once with
``LANES=3``, mapped at the slow corner with LVT and RVT cells and the speed script at 1,300 ps.

===================== ============ ============ ===========================
figure                LANES = 4    LANES = 3    plan
===================== ============ ============ ===========================
cells                 82,264       63,621       about 50,000
flops                 14,018       not read     14,800
cell area (um2)       10,373       7,964        8,900 after scan
with the SRAMs (um2)  18,629       14,156
run time              2 min 22 s   1 min 48 s
===================== ============ ============ ===========================

From the Yosys report of the four-lane run::

       7941  926.238   OA211x2_ASAP7_75t_R
       9018  788.895   NAND2x1_ASAP7_75t_R
       7358  536.398   BUFx2_ASAP7_75t_R
      14018 4.09E+03   DFFHQNx1_ASAP7_75t_L
      82264 1.86E+04 cells
      Chip area for module '\ogd': 18628.578420

A lane alone maps to about 17,800 cells against the plan's 11,500. Most of the excess is the 256 contexts held in
flops. Each state bit costs a flop, an inverter and two gates, because the only flop with a scan twin has an
inverted output and the kit has no mux cell. The speed script also adds about 3,000 buffers a lane while the lane
keeps about 500 ps of slack, so area-oriented mapping is the next thing to try. The top logic without lanes is
10,800 cells against the plan's 4,000, mostly the 128-bit registers that the registered lane interfaces need.

The rule of the trial netlist picks the lane count whose cell count is nearest 50,000, and that is three lanes.
We keep four lanes. Three lanes decode at most 3/8 = 375 nodes per 1,000 cycles, so they cannot reach the
throughput goal of 450, which is part of the locked limits. Four lanes give 484 on the workload (r02). The cell
count is far inside the sign-off bound of 150,000 (1.5 times the planned 100,000 of the limits).
