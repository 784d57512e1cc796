Runs
====

One row for each flow run that decided something. Setup figures are at
slow_1p08V_125C with 5% derates and 0.26 ns uncertainty, with ideal clocks
before the tree; hold is at fast_1p32V_m40C. Area is the placed
standard-cell area. The rows of r1, r2, r3a, r3b, r3, r4, r10, r13 and r15 at sign-off give sign-off's
figures on the extracted final layout (hold over every corner and mode; r1's
worst hold miss is at the slow corner). Row r2e1 is the first routed ECO of
r2, measured by the flow's own extraction and not signed off. Rows r4a to
r4c are trials from r3's databases: r4a without the cloning of port
registers, r4b with the macros clocked early, r4c the ECO's port-register
groups alone.

=====  ===========  ==============  ===========  ============  ==========  ========  =====  ===========  =====================================
run    commit       stage reached   WNS (ns)     TNS (ns)      hold (ns)   overflow  DRC    area (mm2)   record
=====  ===========  ==============  ===========  ============  ==========  ========  =====  ===========  =====================================
fit    bring-up     floorplan       n/a          n/a           n/a         n/a       n/a    n/a          :doc:`floorplan-fit-check`
pin    bring-up     check           n/a          n/a           n/a         n/a       n/a    n/a          :doc:`check-floorplan-bad-pin`
p1     pre-bdf0dfd  detail place    -9.906       -27,054.6     -0.175      n/a       n/a    1.117        :doc:`placed-first`
p2     3fdde46      detail place    -1.341       -271.4        -0.186      n/a       n/a    1.183        :doc:`placed-first`
p3     4d23da2      detail place    +0.040       0.000         -0.195      n/a       n/a    1.176        :doc:`placed-met`
c1     4d23da2      tree repair     -0.135       -0.9          +0.050      n/a       n/a    n/a          :doc:`cts-first`
g1     3104a95      global route    -1.321       n/a           -0.464      3,720     n/a    n/a          :doc:`route-first`
g2     pre-9be7761  global route    -0.612       -10.4         -0.224      0         n/a    n/a          :doc:`route-first`
r1     a26a7f6      routed, no ECO  -1.390       -753.8        -0.238      0         0      1.311        :doc:`routed-first`, :doc:`signoff-r1`
corr   35a1814      global route    -1.454 est.  -641.8        n/a         0         n/a    n/a          :doc:`correlation-r1`
grtr   pre-07635af  global route    +0.081       0.0           -0.023      0         n/a    n/a          :doc:`closure-second`
grta   pre-07635af  global route    n/a          n/a           n/a         GRT-0116  n/a    n/a          :doc:`closure-second`
sc0-3  pre-07635af  global route    -0.964 to    n/a           n/a         99 to     n/a    n/a          :doc:`stack-channel`
                                    -1.476                                 237
r2a    ebb5787      tree repair     -6.740       -5,335.1      +0.050      n/a       n/a    n/a          :doc:`closure-second`
dpA    055d0c5      detail place    -1.130       -865.9        n/a         n/a       n/a    1.195        :doc:`closure-second`
dpB    055d0c5      detail place    -1.538       -1,301.6      n/a         n/a       n/a    n/a          :doc:`closure-second`
r2     ebb5787/     global route    +0.084       0.0           +0.055      0         n/a    n/a          :doc:`closure-second`
       81006d3
r2e1   ebb5787/     ECO, flow's     -4.557       -3,016.9      +0.175      0         n/a    n/a          :doc:`closure-second`
       e3c8ed5      extraction
r2     ebb5787/     routed, ECO,    +0.022       0.0           +0.044      0         0      1.353        :doc:`signoff-r2`
       e70efe2      sign-off
r3     5b338d9/     global route    -0.035       -0.1          +0.050      0         n/a    n/a          :doc:`closure-third`
       05f0836
r3a    5b338d9/     routed, ECO,    +0.007       n/a           +0.014      0         n/a    1.354        :doc:`closure-third`
       fe1865e      sign-off (no
                    DRC)
r3b    5b338d9/     routed, ECO,    +0.016       n/a           +0.028      0         n/a    n/a          :doc:`closure-third`
       86c2d95      sign-off (no
                    DRC)
r3     5b338d9/     routed, ECO,    -0.028       -0.044        +0.008      0         0      1.354        :doc:`signoff-r3`,
       d577d9d      sign-off                                                                             :doc:`closure-third`
r4a    5b338d9/     tree repair     -1.254       -867.1        +0.037      n/a       n/a    n/a          :doc:`closure-fourth`
       pre-1dd3e2f
r4b    5b338d9/     global route    +0.111       0.0           +0.052      0         n/a    n/a          :doc:`closure-fourth`
       pre-1dd3e2f
r4c    5b338d9/     ECO groups on   n/a          n/a           n/a         n/a       n/a    n/a          :doc:`closure-fourth`
       1dd3e2f      r3's routed
                    database
r4     5b338d9/     global route    +0.111       0.0           +0.052      0         n/a    n/a          :doc:`closure-fourth`
       3a0d4fc
r4     5b338d9/     routed, ECO,    +0.216       0.0           +0.002      0         0      1.349        :doc:`signoff`,
       3a0d4fc      sign-off                                                                             :doc:`closure-fourth`
r10    ee6eb43      routed, ECO,    +0.221       0.0           +0.003      0         0      1.349        :doc:`power-baseline`
                    sign-off
c0     ee6eb43 db/  global route    +0.080       0.0           +0.029      0         n/a    n/a          :doc:`clock-distribution`
       1.0 tree
c1     ee6eb43 db/  global route    +0.086       0.0           +0.051      0         n/a    n/a          :doc:`clock-distribution`
       b075216
t2     0c5c240      routed, ECO,    -0.194       n/a           +0.030      0         n/a    n/a          :doc:`gating-first`
                    sign-off in
                    part
t3     0c5c240/     routed, ECO,    +0.031       n/a           +0.021      0         n/a    n/a          :doc:`gating-first`
       b075216      sign-off in
                    part
t4a    de1c578/     routed, ECO,    -0.079       n/a           +0.037      0         n/a    n/a          :doc:`closing-release-1.1`
       58afd9a      sign-off in
                    part
t4     de1c578/     routed, ECO,    +0.038       0.0           +0.041      0         14     1.288        :doc:`closing-release-1.1`
       b63509c      sign-off (8
                    nets open)
r11    de1c578/     stopped at the  n/a          n/a           n/a         n/a       n/a    n/a          :doc:`closing-release-1.1`
       b63509c      ECO (same as
                    t4)
t5     de1c578/     routed, ECO,    +0.089       n/a           +0.012      0         n/a    1.288        :doc:`closing-release-1.1`
       3a2f760      sign-off in
                    part
r13    259ebb1      routed, ECO,    -0.077       -0.254        +0.046      0         n/a    1.285        :doc:`closing-release-1.1`,
                    sign-off in                                                                          :doc:`lost-layers`
                    part
r15    ab9c8cc      routed, ECO,    +0.060       0.0           +0.041      0         0      1.283        :doc:`closing-release-1.1`
                    sign-off
r15b   a8fbbfa      routed, ECO,    n/a          n/a           n/a         0         n/a    n/a          :doc:`antenna-macros`
                    strict antenna
r16    5ef9859/     routed, ECO,    -0.061       n/a           -0.003      0         n/a    n/a          :doc:`antenna-macros`
       6f9adfc      sign-off in
                    part
r17    4ca830b/     routed, ECO,    +0.044       0.0           +0.044      0         n/a    1.295        :doc:`antenna-macros`
       81e3c1e/     sign-off in
       4c3749b      part
=====  ===========  ==============  ===========  ============  ==========  ========  =====  ===========  =====================================
