Runs
====

One row for each run that decided something. Slack is at the slow corner in
mode ``func``, in ns. A dash means the run did not reach that stage. From run
003 on, hold is the worst of both corners, overflow is in tracks over the
held-back capacity of global routing, the area is that of the cells and the
memories, and a commit with ``+`` ran with the changes of its record on top,
before they were committed. There is no run 010: the sign-off folder of run
008 was ``build/signoff/run010-full``, and from run 011 on each run's
sign-off folder carries its number. The ECO's first run, 024, ran in
``build/signoff/eco1-trial``, and from run 025 on the ECO's folder is the
run's folder with ``-eco1`` after it. Speed grade 166 runs from 027 on,
built in ``build/g166`` and judged in ``build/signoff/g166-*``. The
release runs from 032 on sign off 1.3, the ECO and the grade, and their rows
give the grade's figures. Derivative C128 runs from 035 on, built in
``build/c128`` and judged in ``build/c128/build/signoff``; its first sign-off
folder was ``c128-try1``. The release run 039 signs off all four parts, and
its row gives the derivative's figures. Late change 2 runs from 041 on, built
in ``build/eco2``: runs 041 to 043 are its synthesis, placement and route, and
its sign-off folders are ``build/signoff/eco2-try`` for a partial first run and
the run's folder with ``-eco2`` after it from run 044 on. The release run 046
signs off all five parts, and its row gives the figures of late change 2.
Release 1.8 lays out every part anew: run 047 signs off the 140 MHz part,
built in ``build/p140``, and the grade, and run 048 the derivative after a
fix to the clone stage; each part's folder is ``build/signoff/run047`` or
``run048`` in its tree's build folder, and each row gives the part it names.
The release run 049 signs off all three parts, and its row gives the 140 MHz
part's figures. Run 050 signs off the three parts again after the reset
tree's change, and the release run 051 signs off all three, its row giving
the 140 MHz part's figures.

=== ============================ ======== =========== ======= ======== ======== ====== ===========
Run Stage reached                Commit   WNS         TNS     Hold     Overflow DRC    Area (um2)
=== ============================ ======== =========== ======= ======== ======== ====== ===========
001 synthesis at W = 3, 5, 7, 9  ee428ec  +0.06 (est) 0 (est) -        -        -      1,320,181
002 detailed placement, W = 3    3949c66  +0.965      0       +0.101   -        -      1,477,852
003 route, sign-off FAIL         3c8a659+ +1.102      0       +0.097   20       0      1,496,509
004 logic checks, partial runs   504b066+ -           -       -        -        -      -
005 sign-off PASS, scan FAIL     504b066+ +0.612      0       +0.121   0        0      1,493,689
006 make signoff PASS            504b066+ +0.612      0       +0.121   0        0      1,493,689
007 make signoff PASS            977193d+ +0.722      0       +0.113   0        0      1,496,504
008 make signoff PASS, record    66c661a  +0.722      0       +0.113   0        0      1,496,504
009 make signoff PASS, clean     66c661a  +0.722      0       +0.113   0        0      1,496,504
011 2:1 die, sign-off FAIL       b6e5915+ +0.708      0       +0.105   0        0      1,496,485
012 sign-off OPEN, record        b6e5915+ +0.708      0       +0.105   0        0      1,496,485
013 release run, clean checkout  ff9fd3d  +0.708      0       +0.105   0        0      1,496,485
014 resets for copies, FAIL      c66a9da+ +0.970      0       +0.099   0        0      1,497,005
015 sign-off PASS, record        e13860d  +0.970      0       +0.099   0        0      1,497,005
016 release run, clean checkout  62a0be7  +0.970      0       +0.099   0        0      1,497,005
017 wrapper hold, sign-off FAIL  be00d5c+ +1.169      0       +0.111   0        0      1,467,789
018 sign-off PASS, record        81652de  +0.863      0       +0.104   0        0      1,471,552
019 release run, clean checkout  0663453  +0.863      0       +0.104   0        0      1,471,552
020 spares, reset tree, FAIL     b04b6c0+ +0.856      0       +0.068   0        0      1,496,626
021 sign-off PASS, record        6ddf9b5  +0.641      0       +0.105   0        0      1,502,251
022 sign-off PASS, record        92a0c3b  +0.934      0       +0.096   0        0      1,501,538
023 release run, clean checkout  95a4428  +0.934      0       +0.096   0        0      1,501,538
024 ECO 1, sign-off FAIL record  fd3058f+ +0.934      0       +0.096   0        0      1,501,538
025 ECO 1, PASS, record          c0dfb05  +0.934      0       +0.096   0        0      1,501,538
026 release run, clean checkout  d3ae7c1  +0.934      0       +0.096   0        0      1,501,538
027 grade 166 base, slack only   120dd3b+ +0.071      0       +0.079   0        0      -
028 grade 166 stages, FAIL rec   d115729  +0.189      0       +0.116   0        0      1,557,640
029 grade 166 PASS, clock high   a314089  +0.392      0       +0.110   0        0      1,554,913
030 grade 166 tree trials        a314089+ +0.437      0       +0.110   0        0      -
031 grade 166 PASS, record       9ab943a  +0.437      0       +0.110   0        0      1,546,434
032 release run, 1.3 copy record f7e356a  +0.437      0       +0.110   0        0      1,546,434
033 release, flow.mk unchecked   8131903  +0.437      0       +0.110   0        0      1,546,434
034 release run, clean checkout  1438fa1  +0.437      0       +0.110   0        0      1,546,434
035 C128 synthesis, outline      2aadbcf  -0.02 (est) 0 (est) -        -        -      1,794,602
036 C128 arrangements, route     2aadbcf+ +0.571      0       +0.100   0        -      -
037 C128 sign-off FAIL           aebb6ed+ +0.611      0       +0.117   0        6      2,023,613
038 C128 sign-off PASS, record   60fd892  +0.611      0       +0.117   0        0      2,023,611
039 release run, clean checkout  8b7b8d6  +0.611      0       +0.117   0        0      2,023,611
040 C128 pointer copy, record    3ca2c43  +0.418      0       +0.073   0        0      2,023,894
041 ECO 2 synthesis, count       7c04ce1+ +0.08 (est) 0 (est) -        -        -      1,304,474
042 ECO 2 placement, repair      e121978  +0.49 (est) 0 (est) -        -        -      -
043 ECO 2 route                  e121978  +0.379      0       +0.086   0        0      -
044 ECO 2 sign-off FAIL record   e121978+ +0.288      0       +0.097   0        0      1,503,780
045 ECO 2 PASS, record           571f70e  +0.288      0       +0.097   0        0      1,503,780
046 release run, clean checkout  7db4ae0  +0.288      0       +0.097   0        0      1,503,780
047 140 MHz part PASS, record    977a404  +0.764      0       +0.097   2        0      1,505,278
047 grade 166 PASS, record       977a404  +0.499      0       +0.103   1        0      1,549,147
047 C128 PASS, scan check FAIL   977a404  +0.542      0       +0.077   1        0      2,025,318
048 C128 PASS, record            bbbc2b4  +0.562      0       +0.104   1        0      2,024,210
049 release run, clean checkout  aed6ac2  +0.764      0       +0.097   2        0      1,505,278
050 140 MHz part PASS, record    bb234b9  +0.667      0       +0.102   12       0      1,516,212
050 grade 166 PASS, record       bb234b9  +0.394      0       +0.108   1        0      1,546,033
050 C128 PASS, record            bb234b9  +0.539      0       +0.101   1        0      2,024,373
051 release run, clean checkout  e512605  +0.667      0       +0.102   12       0      1,516,212
=== ============================ ======== =========== ======= ======== ======== ====== ===========
