Hold repair at its causes (run O)
=================================

Run N, signed off at cd2b1e5, carried 8,156 hold buffers, about 10% of its
83,068 instances. ``make hold-report`` accounts for every one of them: it
assigns each buffer to the repair stage whose database first holds it, and so
to the mode that stage times, and takes the worst hold path at FF through it
in that mode on the last extraction of the flow. The path gives the trees of
the launching and capturing registers (the controller whose output their
clock pins hang from), the kind of endpoint, the hold slack, the requirement
over the launch clock arrival ("need": capture clock offset, hold check and
the 10 ps uncertainty) and the data delay with the buffers included.

Causes
------

Three causes account for most of run N's buffers.

- Shift paths between trees (2,929 of the 3,007 shift buffers). In shift every tree is clocked
  by scan_clk through the scan gate of its controller. The link and fabric
  trees are shallower than the mesh tree, so their registers clocked about
  50 and 90 ps ahead of the mesh registers at FF. Every shift path from a
  link or fabric register into a mesh register therefore needed that much
  padding: the synchronizer first stages of the Gray counts and handshakes
  (1,495), the register bridge from the AHB side (340), and the output ports,
  whose budgets count from the mean scan_clk arrival, which the mesh
  registers dominate (1,094). The synchronizer first stages are scan flops in
  this design, so no non-scan first stage is involved, and no exception was
  needed.
- SRAM inputs (2,260 buffers). The SRAMs' 50 ps hold holds at every corner,
  since they have one typical view. Their clock pins were fed at the level
  of the registers around them, so a register-to-SRAM path needed 28 to 34
  ps beyond its own clock-to-output delay. Every SRAM path has over 400 ps of
  setup slack at SS (run N: 438 to 607 ps into and out of the 14 SRAMs), so
  the SRAMs can be clocked earlier.
- The tree stage's 15 ps margin. The largest single class, scan inputs in
  func (1,866 buffers), needs only -7 ps over the launch arrival and has 19
  ps of data delay with its 2.3 buffers a path. These paths met hold without
  buffers, but not with 15 ps to spare on placement estimates. Most padded
  classes ended 16 to 46 ps above zero at FF on average, while
  the flow's own hold on the extracted routes and sign-off's differed by 1.2
  ps at most on runs L (+9.6 against +8.4 ps), M and N (+8.7 against +8.7
  ps).

Fixes
-----

- The scan gate of each earlier tree gets a chain of BUFx4f cells on its
  clock pin, sized in the tree stage until its tree's mean register arrival
  in shift lies within 8 ps of the latest tree's. Run O's chain has 5 cells
  for link and 12 for fabric, and the means end at 368.9, 367.9 and 365.0 ps
  (SS, with derates). Func and capture clocks do not pass these gates.
- Each SRAM clock buffer is fed from the net one buffer level above the
  nearest leaf buffer, so the SRAMs clock about one buffer delay ahead of
  their registers. Two levels reached the trunk nets and the root of the
  mesh tree, whose long wires moved the whole mesh tree 28 ps later and
  spread it over 170 ps, so one level was kept. The clock report of the
  tree stage passes (mesh 39.2 ps and link 41.1 ps skew at SS).
- The tree and global-route stages repair hold to 5 ps instead of 15 and 10
  ps. Each mode's own stages already used 5 ps, and the routed ECO stage
  repairs to zero on the extracted wires.

Hold buffers by class
---------------------

Run N (before), from ``make hold-report`` on its final database:

.. code-block:: text

   mode     trees              endpoint                   buffers per path  slack   need   data  stages
   func     mesh to mesh       scan input                    1866      2.3   26.4   -7.1   19.3  6_cts 1668, 7_global 198
   func     mesh to mesh       SRAM input                    1631      5.7   29.0   33.6   62.6  6_cts 1425, 7_global 206
   shift    link to mesh       synchronizer first stage      1468     15.8   46.4   66.4  112.8  6_shift 873, 7_shift_global 595
   shift    link to port       port                           815      6.7   39.6   39.3   78.8  7_shift_global 436, 6_shift 379
   func     link to link       SRAM input                     629      4.5   33.6   28.2   61.8  6_cts 497, 7_global 132
   func     port to mesh       register                       437      8.2   29.5   43.3   72.8  6_cts 433, 7_global 4
   shift    fab to mesh        register                       340     18.1   38.9  104.5  143.4  6_shift 264, 7_shift_global 76
   shift    fab to port        port                           279     15.6   43.1   91.6  134.7  6_shift 207, 7_shift_global 72
   func     port to link       register                       266      5.8   16.3   36.8   53.2  6_cts 265, 7_global 1
   func     link to link       scan input                      91      2.0   25.6   -9.6   16.1  6_cts 91
   capture  mesh to mesh       scan input                      89      4.4   32.7    4.5   37.2  7_capture_global 89
   shift    port to mesh       register                        68      8.8   18.9   56.1   75.0  6_shift 65, 7_shift_global 3
   func     mesh to mesh       register                        53      2.8   33.0    2.8   35.8  7_global 38, 6_cts 15
   func     port to fab        register                        40      2.0   19.7   23.1   42.8  6_cts 40
   func     port to mesh       scan input                      31      7.0   32.9   50.9   83.8  6_cts 20, 7_global 11
   shift    fab to mesh        synchronizer first stage        24     16.0   31.5  106.0  137.5  6_shift 24
   shift    port to mesh       scan input                      10      7.6   30.0   68.4   98.4  7_shift_global 8, 6_shift 2
   func     mesh to mesh       synchronizer first stage         8      2.0   27.2  -10.1   17.0  6_cts 8
   capture  link to link       scan input                       4      2.0   22.2   -6.3   15.9  7_capture_global 4
   shift    port to mesh       synchronizer first stage         3      6.0   10.4   54.2   64.6  6_shift 3
   capture  mesh to mesh       register                         2      4.0   27.2   11.8   38.9  7_capture_global 2
   func     port to fab        scan input                       1      2.0   11.9   28.2   40.1  6_cts 1
   func     link to link       synchronizer first stage         1      2.0   20.9   -6.4   14.5  6_cts 1
   total 8156
   per path: hold buffers on the worst path through a buffer; slack: its hold slack at FF (ps); need: required time less the launch clock arrival (capture clock offset, hold check and uncertainty); data: arrival less the launch clock arrival, buffers included

Run O (the three fixes in one tree stage, commit 67810bc, with the route
stage of bff620e) ended with 4,567
hold buffers. Its tree stage read shift mode to balance the trees and then
func in the same session, and its func repair padded input ports to shift
mode's budgets as well: 401 buffers on link inputs (run N: 266) with 69 ps of
hold slack left at FF, 87 on AHB inputs (run N: 40), and one buffer on a
path that func does not time at all (``hold7728``, into a Gray count
synchronizer, which ``make hold-report`` lists as a class of its own and
fails on). Run O was not signed off. From run P on, func repair after the
trees has a session of its own (``flow/cts_repair.tcl``).

.. code-block:: text

   mode     trees              endpoint                   buffers per path  slack   need   data  stages
   func     mesh to mesh       scan input                    1217      2.6   27.0   -4.5   22.5  7_global 820, 6_cts 397
   func     mesh to mesh       SRAM input                     799      3.3   24.3   19.0   43.3  6_cts 726, 7_global 73
   func     port to mesh       register                       515      9.4   30.0   46.3   76.3  6_cts 501, 7_global 14
   func     port to link       register                       401     14.5   68.7   41.5  110.2  6_cts 401
   shift    link to mesh       synchronizer first stage       375      4.3   34.8    2.3   37.1  7_shift_global 340, 6_shift 31, 8_shift 4
   shift    port to link       register                       261     14.9   46.0   68.2  114.2  8_shift 171, 7_shift_global 89, 6_shift 1
   func     link to link       SRAM input                     247      2.2   35.8    8.0   43.8  6_cts 127, 7_global 120
   capture  mesh to mesh       scan input                     172      4.5   34.4    2.4   36.8  7_capture_global 172
   func     port to fab        register                        87      5.9   45.0   23.5   68.5  6_cts 87
   shift    port to mesh       register                        61     10.5   34.1   49.5   83.6  8_shift 61
   shift    fab to mesh        register                        58      3.9   41.1    7.1   48.2  7_shift_global 58
   func     link to link       scan input                      56      2.0   22.2   -5.5   16.7  7_global 32, 6_cts 24
   func     mesh to mesh       register                        54      2.8   29.6    6.3   36.0  7_global 42, 6_cts 12
   shift    port to fab        register                        38      6.4   35.0   34.7   69.8  8_shift 30, 6_shift 8
   shift    mesh to link       synchronizer first stage        38      6.2   35.2   17.0   52.2  8_shift 21, 7_shift_global 12, 6_shift 5
   func     port to mesh       scan input                      37      8.7   35.9   50.3   86.2  6_cts 28, 7_global 9
   capture  mesh to mesh       SRAM input                      20      4.9   32.8   21.5   54.2  7_capture_global 20
   shift    mesh to mesh       SRAM input                      17      5.2   32.3   22.7   54.9  7_shift_global 12, 8_shift 5
   capture  mesh to mesh       register                        17      3.5   44.2    2.7   46.8  7_capture_global 17
   shift    link to link       scan input                      14      2.0   22.3   -6.9   15.4  8_shift 14
   capture  link to link       scan input                      14      3.7   28.7   -1.0   27.6  7_capture_global 14
   shift    mesh to mesh       scan input                      13      4.0   32.1   -0.0   32.1  7_shift_global 7, 8_shift 6
   shift    port to mesh       scan input                       9      7.3   37.9   54.9   92.8  8_shift 9
   shift    fab to mesh        synchronizer first stage         8      5.5   36.9    9.8   46.8  7_shift_global 5, 6_shift 3
   func     mesh to mesh       synchronizer first stage         7      2.0   27.7  -11.0   16.7  7_global 7
   shift    port to mesh       synchronizer first stage         5     10.0   40.0   43.4   83.4  6_shift 3, 8_shift 2
   shift    port to link       synchronizer first stage         5     12.0   45.1   62.3  107.4  6_shift 3, 7_shift_global 2
   shift    port to link       scan input                       5      8.4   46.2   67.7  113.9  8_shift 4, 7_shift_global 1
   shift    mesh to mesh       register                         5      2.0   31.8    0.3   32.1  8_shift 4, 7_shift_global 1
   shift    mesh to fab        synchronizer first stage         4      2.0   25.7   -4.7   20.9  8_shift 4
   func     port to fab        scan input                       2      8.0   59.2   28.4   87.6  6_cts 2
   shift    port to fab        synchronizer first stage         2     10.0   39.1   33.3   72.4  8_shift 2
   shift    port to fab        scan input                       2      8.0   46.8   40.8   87.6  8_shift 2
   func     -                  no path (unconstrained)          1      0.0    0.0    0.0    0.0  6_cts 1
   func     port to link       scan input                       1     10.0   73.5   41.5  115.0  7_global 1
   total 4567
   per path: hold buffers on the worst path through a buffer; slack: its hold slack at FF (ps); need: required time less the launch clock arrival (capture clock offset, hold check and uncertainty); data: arrival less the launch clock arrival, buffers included
   func: hold7728 from 6_cts, unconstrained

Run P (commit 7c5012b, func repair after the trees in a session of its own)
ends with 4,220 hold buffers, against run N's 8,156:

.. code-block:: text

   mode     trees              endpoint                   buffers per path  slack   need   data  stages
   func     mesh to mesh       scan input                    1215      2.7   27.1   -4.4   22.7  7_global 835, 6_cts 380
   func     mesh to mesh       SRAM input                     862      3.5   26.2   18.6   44.8  6_cts 718, 7_global 144
   func     port to mesh       register                       416      6.8   21.5   45.0   66.5  6_cts 396, 7_global 20
   shift    link to mesh       synchronizer first stage       348      4.1   32.4    1.9   34.3  7_shift_global 323, 6_shift 25
   shift    port to link       register                       288     11.6   25.7   66.8   92.5  7_shift_global 195, 6_shift 93
   func     link to link       SRAM input                     258      2.4   37.8    8.0   45.8  6_cts 134, 7_global 124
   func     port to link       register                       219     11.7   50.8   41.5   92.4  6_cts 219
   capture  mesh to mesh       scan input                     186      4.9   35.3    3.8   39.1  7_capture_global 186
   shift    port to fab        register                        82      4.0   19.1   35.7   54.8  6_shift 82
   func     mesh to mesh       register                        60      3.7   34.8    6.8   41.6  7_global 48, 6_cts 12
   func     link to link       scan input                      53      2.0   22.7   -5.9   16.8  7_global 34, 6_cts 19
   shift    fab to mesh        register                        41      3.3   38.4    7.2   45.6  7_shift_global 41
   capture  mesh to mesh       register                        40      4.5   45.8    8.1   53.9  7_capture_global 40
   func     port to mesh       scan input                      35      6.5   26.4   50.7   77.1  6_cts 18, 7_global 17
   capture  port to link       register                        29     12.1   54.2   43.2   97.4  7_capture_global 29
   capture  mesh to mesh       SRAM input                      21      5.2   34.2   21.3   55.5  7_capture_global 21
   shift    mesh to link       synchronizer first stage        19      3.5   20.3   15.3   35.6  7_shift_global 14, 6_shift 5
   capture  link to link       scan input                      14      3.7   28.5    0.6   29.1  7_capture_global 14
   shift    fab to mesh        synchronizer first stage         8      5.5   37.8    7.3   45.1  7_shift_global 6, 6_shift 2
   func     mesh to mesh       synchronizer first stage         7      2.0   27.7  -10.9   16.8  7_global 7
   shift    port to link       synchronizer first stage         5     10.0   19.8   61.1   80.9  6_shift 3, 7_shift_global 2
   shift    port to mesh       synchronizer first stage         3      6.0   16.7   43.8   60.5  6_shift 3
   shift    port to fab        synchronizer first stage         2      8.0   54.2   35.1   89.3  6_shift 2
   shift    port to link       scan input                       2      6.0   40.2   66.5  106.7  7_shift_global 2
   shift    mesh to mesh       scan input                       2      4.0   35.7   -3.4   32.3  7_shift_global 2
   func     port to fab        scan input                       1      4.0   29.4   27.8   57.2  6_cts 1
   func     port to fab        register                         1      6.0   35.7   23.4   59.1  6_cts 1
   func     port to link       scan input                       1      6.0   65.7   41.1  106.8  7_global 1
   shift    port to fab        scan input                       1      4.0   17.0   40.3   57.3  6_shift 1
   shift    mesh to mesh       register                         1      2.0   48.0   15.6   63.6  7_shift_global 1
   total 4220
   per path: hold buffers on the worst path through a buffer; slack: its hold slack at FF (ps); need: required time less the launch clock arrival (capture clock offset, hold check and uncertainty); data: arrival less the launch clock arrival, buffers included

.. list-table:: Hold buffers by cause, run N and run P
   :header-rows: 1

   * - Class
     - Run N
     - Run P
   * - shift, register to register between trees
     - 1,832
     - 416
   * - shift, outputs
     - 1,094
     - 0
   * - shift, inputs
     - 81
     - 383
   * - SRAM inputs, every mode
     - 2,260
     - 1,141
   * - scan inputs, func and capture
     - 2,082
     - 1,505
   * - inputs to registers, func and capture
     - 743
     - 665
   * - other register paths
     - 64
     - 110
   * - total
     - 8,156
     - 4,220

Classes that stay, and why:

- Scan inputs in func (1,268, 869 of them from the global-route stage). The
  padded paths end 27 ps above zero at FF on the extracted routes, with 2.7
  buffers a path, so they would have held without them. The global-route
  estimate of these flop-to-flop paths is that much more pessimistic than
  the extraction. Comparing the two per endpoint, and setting the
  global-route margin from it, is the next step. It was not done in this run.
- SRAM inputs (1,141). One buffer level of earlier clock halved the class.
  The rest need about 19 ps more at FF than the registers' clock-to-output
  delay gives. Two levels reached the trunk nets (see Fixes), so a hookup
  that picks each SRAM's feed by its arrival would be needed.
- Inputs in func and capture (665). The minimum input delay is zero at the
  domain's mean arrival, which the budgets fix, and a port register may be
  clocked up to 30 ps after that mean.
- Shift inputs into link registers (288 of the 383). The trees are balanced
  at SS on placement estimates, and at FF on the routed trees the link
  registers clock after the mean scan_clk arrival that the shift budgets
  count from. Balancing on the global routes at FF would address it.
- Link to mesh synchronizers in shift (348). Global routing moved the trees
  by a few ps from the balance of the tree stage, and the 5 ps margin padded
  what was left, with 32 ps of slack at the end.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run N
     - Run P
   * - hold buffers (``make hold-report``)
     - 8,156
     - 4,220
   * - instances (``make check-final``)
     - 83,068
     - 79,139
   * - cell area (um2)
     - 12,946
     - 12,619
   * - power at TT (mW)
     - 134.0
     - 133.9
   * - setup WNS at SS, func / capture / shift (ps)
     - +61.6 / +54.3 / +95.7
     - +71.6 / +44.9 / +100.9
   * - hold WNS at FF, func / capture / shift (ps)
     - +8.7 / +8.7 / +8.7
     - +6.4 / +6.4 / +3.0

Not checked: the accounting takes the worst path through each buffer on the
flow's last extraction before the shift ECO (``8_capture.spef``), so a buffer
of that ECO is timed without its own wire. The class of a buffer that pads
several paths is that of the worst one.

Global-route margin from a per-endpoint comparison (runs W and X)
-----------------------------------------------------------------

The scan inputs that ended 27 ps above zero in release 1.0 were padded on
global-route estimates. ``make hold-estimates`` compares, endpoint by
endpoint, the hold slack at FF on the last global-route database with that on
the extracted routes. On run W, the first pass of the derivative at 16 target
slots, the ends that the global-route stages padded came within a median 1.1
ps of their extracted slack, so the estimate was not the cause. The func
repair on global routes padded ends that met its margin: 1,423 buffers for 14
ends under 5 ps, which then stood 25 ps above zero on the global routes
themselves. The global-route stages now repair to 3 ps, the 95th percentile
of the difference on the padded ends, and only at the ends that miss it, and
the routed repair pads only ends that miss. Run X, run W again from the
global-route stage with these settings, has 2,682 hold buffers against run
W's 4,334 ("Derivative at 16 target slots: runs W and X"). The tree-stage
repair still pads ends that meet its 5 ps on placement estimates, which no
comparison has measured yet.
