First run of the project's own checks on both routed levels
===========================================================

``make own-checks`` ran on the partition's final layout (flow of commit
1e9e995) and the top's first routed layout (flow of commit ebea950), with
the partition's sign-off extraction in each instance and the flow's own
extraction of the top. One of the five checks passed.

Flat timing::

   scene       setup ps  failing   hold ps  failing
   func_SS         15.3        0      -4.1        9
   func_FF        301.7        0     -13.9      339
   input ports     15.3 func_SS   -13.9 func_FF   ing3_dest[1] -> u_group0/u_ingress3.input_dest_q[1]

Every hold miss is an ingress input into a partition's input register. The
flat run takes the port reference from the mean arrival of all registers,
the partitions' included, which sits about 31 ps earlier than in the top's
own run, and the 5% derates then act on about 300 ps of clock at FF instead
of the partition's 126 ps. Paths between the partitions and the spine hold
by +57 ps or more.

Clock report (SS)::

   instance        flops  SRAM     min    mean     max   skew  ports port min port max   pair
   u_group1         4042    40   447.1   501.9   514.2   67.2    300    497.3    502.9   56.1
   spine            4112     0   534.4   544.5   555.4   21.0   1056    537.3    555.1
   spine AXI          83     0   543.9   545.0   547.1    3.2     83    543.9    547.1
   block on the core clock: 20440 sinks, 447.1 to 555.4 ps, skew 108.3 ps

Every sink lies under the 595 ps cap and every port register inside 495 to
595 ps, but the partitions' boundary registers sit about 40 ps ahead of
their spine partners, so the pair skew (56.1 ps against 20 ps) and the
block skew (108.3 ps against 100 ps) miss. The top's tree brings the
partition clock pins to about 292 ps, against the plan's 325 ps; it was
kept early on purpose to balance the ingress inputs.

The other checks::

   SHARES PASS          hold cells 6.72% partition, 2.05% top, 5.88% block; SLVT 0%
   OUTLINE CHECK FAIL   partition rows 106.974 x 142.020 um, utilization 53.0 % (45 to 49 %)
   IR SPLIT FAIL        VDD 0.671 + 2.207 = 2.878 %, VSS 0.625 + 1.966 = 2.591 %; top VDD over 2.0 %

The outline is 1.201 tall to 1 wide and the plain channels are 2.70 um.
Utilization is 48.0% over the whole core but 53.0% over the rows, which is
how the sign-off command counts it, because the VOQ SRAM column stands
outside the rows. Each miss stands in the pending list.
