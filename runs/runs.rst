====
Runs
====

One row for each run that decided something. Slacks are at the slow corner for setup and the fast corner for hold,
in ns. Every slack rests on the SRAM's typical-only view and is an estimate.

===== ======== ==================== ========= ====== ======= ========= ====== ============ ===============
run   commit   stage reached        WNS       TNS    hold    overflow  DRC    area (um2)   record
===== ======== ==================== ========= ====== ======= ========= ====== ============ ===============
r01   11bbff2  synthesis            .         .      .       .         .      18,629       trial synthesis
r02   8c15553  bench                .         .      .       .         .      .            throughput
r03   73e295c  detailed placement   +0.031    0      .       0.10      .      11,240       first placement
r04   73e295c  GDS, whole sign-off  +0.053    0      -0.010  .         3,195  11,848       first full pass
r05   4433ba4  detailed placement   +0.029    0      .       0.10      .      11,236       freeze outline
r06   eab1574  GDS, whole sign-off  +0.041    0      +0.002  .         3,479  11,777       make-built back end
r07   509329e  GDS, whole sign-off  +0.048    0      -0.002  0         0      11,730       new grid, 218.7 um
r08   5752ad9  GDS, SIGNOFF PASS    +0.049    0      +0.002  0         0      11,763       first pass
r09   b588cf8  ECO at 1.25 ns       +0.026    0      +0.004  0         0      11,771       ECO, drop open
r10   14d9ea7  drop runs on r09     .         .      .       .         .      .            grid and hold trials
r11   14d9ea7  GDS, SIGNOFF PASS    +0.039    0      +0.005  0         0      11,868       rebuild and ECO
r11   14d9ea7  ECO, SIGNOFF PASS    +0.026    0      +0.008  0         0      11,871       rebuild and ECO
r12   eeb7d80  release runs on r11  +0.039    0      +0.005  0         0      11,868       mutant survivors
r13   dfe9b5b  ECO at 1.20 ns       +0.005    0      +0.008  0         0      11,871       833 MHz grade
r14   2a0b120  GDS, SIGNOFF PASS    +0.039    0      +0.005  0         0      11,868       rebuild from empty
r14   2a0b120  ECO, SIGNOFF PASS    +0.026    0      +0.008  0         0      11,871       rebuild from empty
r14   2a0b120  ECO, SIGNOFF PASS    +0.005    0      +0.008  0         0      11,871       rebuild from empty
r15   0bcdf1a  1.30 ns final, stop  +0.045    0      +0.006  0         0      11,868       rebuild differs
r16   713075d  GDS, SIGNOFF PASS    +0.045    0      +0.006  0         0      11,868       release 1.1.2
r16   713075d  ECO, SIGNOFF PASS    +0.024    0      +0.008  0         0      11,871       release 1.1.2
r16   713075d  ECO, SIGNOFF PASS    +0.003    0      +0.008  0         0      11,871       release 1.1.2
r17   de6beb5  GDS, SIGNOFF PASS    +0.044    0      +0.006  0         0      11,892       release 1.2
r17   de6beb5  ECO, SIGNOFF PASS    +0.028    0      +0.007  0         0      11,897       release 1.2
r17   de6beb5  ECO, SIGNOFF PASS    +0.001    0      +0.008  0         0      11,897       release 1.2
r18   85e77af  GDS, SIGNOFF FAIL    +0.045    0      -0.005  0         0      11,912       release 1.3, failed
r19   082db74  global route, stop   +0.017    0      +0.009  0         .      .            hold mend alone
r20   b103b69  GDS, SIGNOFF PASS    +0.046    0      +0.007  0         0      11,695       release 1.3
r20   b103b69  ECO, SIGNOFF PASS    +0.026    0      +0.008  0         0      11,697       release 1.3
r20   de547a2  ECO, SIGNOFF PASS    +0.009    0      +0.008  0         0      11,697       release 1.3
===== ======== ==================== ========= ====== ======= ========= ====== ============ ===============

The area of r01 includes the SRAMs (8,256 um2). The areas of r03 and r04 are the standard-cell area alone. The
DRC count of r04 is the sign-off deck's. Overflow is that of global placement, and the global route log of r04
did not print one. From r07 on, overflow is that of global routing. The r10 runs were drop analyses on copies of
the r09 database, with the figures in their record. Commit ``5752ad9`` of r08 is not on main, so r08 and r09 cannot
be rebuilt as they were; r11 was built from ``14d9ea7`` on main and replaces them. The r12 release runs took the r11
databases of both revisions, and the 1.25 ns figures equal those of the r11 ECO row. The r13 ECO ran on the r11
database; its commit is that of the round's scripts. The three r14 rows are the 1.30, 1.25 and 1.20 ns
revisions, all rebuilt from an empty build folder.

The r15 row's figures are those of the sign-off run of its rebuilt 1.30 ns layout; its databases were built at
``5ff2fde``, whose stage inputs equal those of ``0bcdf1a``. The three r16 rows are the 1.30, 1.25 and 1.20 ns
revisions of release 1.1.2: the 1.30 ns flow and the 1.25 ns repair are r15's databases, and every later stage
was built in r16.

The three r17 rows are the 1.30, 1.25 and 1.20 ns revisions of release 1.2, built from an empty build folder at
the RTL commit ``de6beb5``.

r18 built release 1.3's RTL (``85e77af``) from an empty build folder and failed sign-off on hold and the own check
on utilization. r19 ran r18's stages again from the clock tree with the hold mend alone; its figures are those of
the flow at global routing, where it was stopped. The three r20 rows are the 1.30, 1.25 and 1.20 ns revisions of
release 1.3; r20 took r18's stages up to global placement, which a build from an empty build folder matched byte
for byte, and its 1.20 ns ECO ran with the setup margin of ``b6e8b64`` and the
list of ``de547a2``.
