====
Runs
====

Each row is one run of the flow that decided something. Slacks are at SS with
OCV, aging, the macro derate and uncertainty in; before the clock tree they
are taken with ideal clocks. Cells are placed standard cells without taps and
row ends. A record of each run is in the file named in the first column.
Runs r10 to r18 give the flow's own slacks after the ECO stage; work tree
marks a run of changes that were committed only after it.

The figures of the last recorded whole sign-off run (whole15) are in
runs/signoff.csv, under its for the 1.1 GHz grade, its_900 for the 900 MHz
grade and its_tall for the tall derivative. The sign-off command writes them when ``make signoff``
is given ``SIGNOFF_RECORD=--record``. Each release's own figures are in
the same file at its records commit. runs/releases.rst gives every release
with its release and records commits, how to rebuild it and the runs that
signed it off.

Runs t1 to t11 are floorplans of the tall derivative its_tall, in its core
of 113.724 x 172.8 um, and their overflow is counted in gcell edges. The
slacks of t6 and t11 are those of global route, and t6's DRC count is that
of the router's checker. The slacks of t7 and t10 are the flow's after the
ECO stage. Runs pre1 to whole15 lay out the repair of the port resets and
the held APB response (runs/repair1.rst).

================================ ============ ========= ======== ========= ========= ====== ========= ======= ================
Run                              Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC    Core um2  Cells   Commit
================================ ============ ========= ======== ========= ========= ====== ========= ======= ================
r01_place_t64 (sizing.rst)       placement    +143.4    0        -10.7     n/a       n/a    19,021    31,592  d00e663
r02_place_t32 (sizing.rst)       placement    +127      0        n/a       n/a       n/a    18,283    29,205  d00e663
r03_place_t96 (sizing.rst)       placement    +244.2    0        -7.9      n/a       n/a    19,770    33,662  20a3522
r04_place (place.rst)            placement    +169.0    0        -8.6      n/a       n/a    19,782    34,021  08d27d5
r05_route (route.rst)            GDS          +160.1    0        +13.2     0         0      19,782    39,163  5e3a740
whole1 (whole1.rst)              sign-off     +160.1    0        +13.2     0         0      19,782    39,163  08d27d5
r06_grid (ir.rst)                GDS          +168.3    0        +13.6     0         0      19,782    39,098  76c459e
whole2 (whole2.rst)              stopped      n/a       n/a      n/a       0         0      19,782    39,098  171c92f
whole3 (whole3.rst)              sign-off     +174.6    0        +13.4     0         0      19,782    39,098  f60965e
ci157 (whole3.rst)               CI           n/a       n/a      n/a       n/a       n/a    n/a       n/a     157a259
views1 (views1.rst)              views        n/a       n/a      n/a       n/a       n/a    19,782    39,098  d2b3099
whole4 (whole4.rst)              sign-off     +174.6    0        +13.4     0         0      19,782    39,098  445fce1
rel1 (whole4.rst)                release      +174.6    0        +13.4     0         0      19,782    39,098  445fce1
r10 (causes1.rst)                ECO          +168.3    0        +13.6     0         0      19,782    39,098  5d2fc27
r11 (buffers1.rst)               ECO          +172.1    0        +13.4     0         0      19,782    36,630  work tree
r12 (buffers1.rst)               ECO          +177.9    0        +5.2      0         0      19,782    35,184  work tree
r13 (buffers1.rst)               ECO          +158.2    0        +7.4      0         0      19,782    35,426  work tree
r14 (buffers1.rst)               ECO          +184.7    0        +5.4      0         0      19,782    34,908  work tree
r15 (buffers1.rst)               stopped      n/a       n/a      n/a       n/a       n/a    19,782    n/a     work tree
r16 (buffers1.rst)               ECO          +188.0    0        +6.1      0         0      19,782    34,640  b5ef958
r17 (buffers1.rst)               ECO          +201.1    0        +5.4      0         0      19,782    34,473  4625741
r18 (buffers1.rst)               ECO          +202.4    0        +5.1      0         0      19,782    34,505  a31862a
whole5 (whole6.rst)              stopped      n/a       n/a      n/a       0         0      19,782    34,473  4625741
whole6 (whole6.rst)              sign-off     +208.0    0        +5.7      0         0      19,782    34,505  a31862a
rel2 (whole6.rst)                release      +208.0    0        +5.7      0         0      19,782    34,505  a31862a
r19 (spares1.rst)                placement    +234.1    0        n/a       n/a       n/a    19,782    33,072  work tree
r20 (spares1.rst)                ECO          +165.1    0        +6.8      0         0      19,782    35,050  2623add
whole7 (whole8.rst)              sign-off     +169.5    0        +6.0      0         0      19,782    35,050  b76c19f
whole8 (whole8.rst)              sign-off     +169.5    0        +6.0      0         0      19,782    35,050  3b3b87f
rel3 (whole8.rst)                release      +169.5    0        +6.0      0         0      19,782    35,050  3b3b87f
eco-r1 (eco1.rst)                ECO route    n/a       n/a      n/a       0         0      19,782    35,050  work tree
eco-r2 (eco1.rst)                ECO route    +169.6    0        +6.0      0         0      19,782    35,050  work tree
eco-r3 (eco1.rst)                ECO route    n/a       n/a      n/a       0         0      19,782    35,050  f31d336
eco-w1 (eco1.rst)                sign-off     +169.6    0        +6.0      0         0      19,782    35,050  work tree
whole9 its (eco1.rst)            sign-off     +169.5    0        +6.0      0         0      19,782    35,050  8e24279
whole9 its_eco1 (eco1.rst)       sign-off     +171.9    0        +6.0      0         0      19,782    35,050  8e24279
rel-eco1 (eco1.rst)              release      +171.9    0        +6.0      0         0      19,782    35,050  8e24279
rel4 (eco1.rst)                  release      +169.5    0        +6.0      0         0      19,782    35,050  8e24279
retime (speed1.rst)              sign-off     -30.1     -496.7   +6.0      0         0      19,782    35,050  8e24279
s1 (speed1.rst)                  ECO          +42.0     0        +6.9      0         0      19,782    34,553  work tree
tryA (speed1.rst)                global route +58.3     0        +8.3      0         n/a    19,782    34,927  work tree
tryB (speed1.rst)                global route +43.8     0        +8.4      0         n/a    19,782    36,991  work tree
tryC (speed1.rst)                global route +31.3     0        +6.8      0         n/a    19,782    34,666  work tree
tryD (speed1.rst)                global route +54.6     0        +7.1      0         n/a    19,782    35,264  work tree
tryE (speed1.rst)                global route +66.3     0        +7.9      0         n/a    19,782    35,343  work tree
s2 (speed1.rst)                  ECO          +39.4     0        +8.2      0         0      19,782    35,219  work tree
s3 (speed1.rst)                  ECO          +54.1     0        +8.1      0         0      19,782    35,449  work tree
s4 (speed1.rst)                  ECO          +50.4     0        +7.4      0         0      19,782    35,578  31c5583
whole10 (whole10.rst)            sign-off     +43.8     0        +7.8      0         0      19,782    35,578  77935d0
rel5 (whole10.rst)               release      +43.8     0        +7.8      0         0      19,782    35,578  77935d0
whole11 (whole10.rst)            sign-off     +43.8     0        +7.8      0         0      19,782    35,578  d83a408
rel6 (whole10.rst)               release      +43.8     0        +7.8      0         0      19,782    35,578  d83a408
whole12 its (grades.rst)         sign-off     +43.8     0        +7.8      0         0      19,782    35,578  26505eb
whole12 its_900 (grades.rst)     sign-off     +245.8    0        +7.8      0         0      19,782    35,578  26505eb
rel7 (grades.rst)                release      +43.8     0        +7.8      0         0      19,782    35,578  26505eb
rel8 (grades.rst)                release      +245.8    0        +7.8      0         0      19,782    35,578  26505eb
ci4a5 (grades.rst)               CI           n/a       n/a      n/a       n/a       n/a    n/a       n/a     4a5cca7
whole13 (grades.rst)             sign-off     +43.8     0        +7.8      0         0      19,782    35,578  424f345
t1 (tall.rst)                    global route n/a       n/a      n/a       31 edges  n/a    19,652    n/a     work tree
t2 (tall.rst)                    global route n/a       n/a      n/a       40 edges  n/a    19,652    n/a     work tree
t3 (tall.rst)                    global route n/a       n/a      n/a       7 edges   n/a    19,652    n/a     work tree
t4 (tall.rst)                    global route n/a       n/a      n/a       1 edge    n/a    19,652    n/a     work tree
t5 (tall.rst)                    global route n/a       n/a      n/a       7 edges   n/a    19,652    n/a     work tree
t6 (tall.rst)                    route        +217.0    0        +8.0      0         6      19,652    n/a     work tree
t7 (tall.rst)                    GDS          +224.4    0        +7.3      0         0      19,652    34,715  0bfd134
tall1 (tall.rst)                 sign-off     +225.0    0        +7.7      0         0      19,652    34,715  0bfd134
tall_m9 (tall.rst)               power, IR    n/a       n/a      n/a       0         0      19,652    34,715  0480954
cidb1 (tall.rst)                 CI           n/a       n/a      n/a       n/a       n/a    n/a       n/a     db1da06
whole14 (tall.rst)               sign-off     +224.7    0        +7.7      0         0      19,652    34,715  4c0bdc3
rel9 (tall.rst)                  release      +224.7    0        +7.7      0         0      19,652    34,715  4c0bdc3
pre1 (repair1.rst)               bench        n/a       n/a      n/a       n/a       n/a    n/a       n/a     d34fdfc
bench2 (repair1.rst)             bench        n/a       n/a      n/a       n/a       n/a    n/a       n/a     792c7a3
m1 (repair1.rst)                 ECO          +65.2     0        +8.3      0         0      19,782    35,905  9f334ec
q_its (repair1.rst)              sign-off     +65.8     0        +8.0      0         0      19,782    35,905  work tree
t8 (repair1.rst)                 global route n/a       n/a      n/a       9 edges   n/a    19,652    n/a     work tree
t9 (repair1.rst)                 global route n/a       n/a      n/a       8 edges   n/a    19,652    n/a     work tree
t10 (repair1.rst)                ECO          +180.4    0        +7.0      0         0      19,652    35,226  9f334ec
t11 (repair1.rst)                global route +163.9    0        +5.7      0         n/a    19,652    n/a     work tree
q_tall (repair1.rst)             sign-off     +185.0    0        +6.9      0         0      19,652    35,226  work tree
spares50 (repair1.rst)           spares       n/a       n/a      n/a       n/a       n/a    19,652    35,226  392a485
whole15a (repair1.rst)           stopped      n/a       n/a      n/a       n/a       n/a    n/a       n/a     de96989
whole15 its (repair1.rst)        sign-off     +65.8     0        +8.0      0         0      19,782    35,905  9f334ec
whole15 its_900 (repair1.rst)    sign-off     +267.8    0        +8.0      0         0      19,782    35,905  9f334ec
whole15 its_tall (repair1.rst)   sign-off     +184.9    0        +6.9      0         0      19,652    35,226  9f334ec
cibfe (repair1.rst)              CI           n/a       n/a      n/a       n/a       n/a    n/a       n/a     bfef18c
================================ ============ ========= ======== ========= ========= ====== ========= ======= ================
