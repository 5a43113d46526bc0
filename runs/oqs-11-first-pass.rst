oqs-11: the top from floorplan to GDS, first pass
=================================================

``make oqs-route oqs-final`` rebuilt the top from its floorplan on the
routed partition's abstract (egq-14), RTL 5675eeb, with four changes to the
flow since oqs-09: channel rows are removed wherever they overlap a
partition's height, each scan output gets a port buffer after stitching, the
global route stops after 15 extra iterations and goes on with its overflow,
and the detailed route runs at most 20 iterations on 12 threads. The stages
ran on four threads.

Placement
---------

::

    worst slack max -72.3
    tns max -4782.3
    own cells 42083, taps 10447, cell area 6160 um2, SLVT 0 (0.0%)

against -56.3 ps on the placed partition's abstract (oqs-09). ``scan_out[6]``
now meets its budget (+15.0 ps), with no slew miss at the scan ports; 136 pins
stay over 80 ps, all of them repeater inputs up to about 170 ps. The
placement's own global-route check (five extra iterations) left 8,610 of
overflow and read WNS -177.2 ps on its parasitics. ``make
check-floorplan-oqs`` passes all seven rules, keep-outs included.

Clock tree
----------

The tree builder balanced the top's register tree against the partitions'
clock pins, whose views give 732 to 765 ps of insertion inside, with 83 delay
buffers. The partitions' pins are reached at about 451 ps and the top's own
flops at up to 1,982 ps::

    451.1         network latency u_egq0/core_clk
           1982.1 network latency u_admit.bc_dest[14]$_DFF_P_/CLK
    1531.0 skew

The first attempt repaired setup from -615.1 to -591.6 ps in 2,013
iterations, then hold repair inserted 10,648 buffers with 2,813 endpoints up to
456 ps short and stopped at its buffer limit (RSZ-0060), which ended the stage.
The stage now builds the tree and repairs only slew and capacitance; on
placement parasitics it ends at setup -615.5 ps, hold -451.5 ps, TNS -101.4 ns.

Global route
------------

The first attempt dropped the tree's double-spacing rule from one root net at
a time and restarted its 15 iterations after each; it was stopped after two
restarts (25 minutes). The stage now takes the rule off the 63 nets that carry
it before routing. The route then took 16 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2811913        992745           35.30%             3 /  0 / 392
    M3             3473346        492632           14.18%             1 /  2 / 1011
    M4             2675522        763614           28.54%             3 /  0 / 1137
    M5             2580086        164247            6.37%             2 /  1 / 30
    M6             1677603        371640           22.15%             3 /  1 / 913
    M7             1665662         15862            0.95%             1 /  3 / 128
    Total         14884132       2800740           18.82%            13 /  7 / 3611

Of the overflow, 1,522 lies in the north strip at the centre over the
flow-table macros, 484 in partition-height columns at x = 400 um and 238 at the
south centre. On its parasitics the top reads WNS -2,734.7 ps, hold -1,813.7
ps and TNS -866.7 ns, with data slews up to 1.8 ns.

Detailed route and final database
---------------------------------

A first detailed route with up to 20 iterations was stopped 20 minutes into
iteration 0, because it could not end within the session, and the stage was
cut to iterations 0 and 1. They took 19 minutes each on 12 threads::

    iteration    0       1
    violations   18,854  2,949

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     52      0     92      0     22      0     66      0
    EOL                  0    169      0     62      0     63      0      6      0      1      0      0
    Metal Spacing        7     82      0    366      0     74      0      5      0     10      0      1
    Recheck              2     44      0     44      0      6      0      1      0      1      0      0
    Short                0    222      8     97      1    110      0      5      0    138      0      2
    eolKeepOut           0    696      0    222      0    241      0     25      0      6      0      0

The routed wire is 1,602,665 um with 597,632 vias, 35% of it on M2. The
antenna check found nothing, and fill placed 308,774 fillers and decaps. The
final stage extracted the top, with the partitions as their abstracts::

    worst slack max -2593.1
    worst slack min -1767.9
    tns max -846384.1
    max slew wire87030/A 1431.44 (limit 80)

The GDS merges the partition's GDS of egq-14 four times.
