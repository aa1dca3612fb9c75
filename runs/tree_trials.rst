Tree and scan trials for release 1.2
====================================

Release-2 spent 5,896 hold buffers on 7,619 registers and 12.2 mW on its clock network. The census of its final
database (``make clock-census``) gave the causes.

* 3,603 hold buffers served only scan-in pins, 1,773 only other pins and 520 both. Of the 7,619 scan hops, 3,442 had
  a delay cell. Hops between flops of one leaf net needed one in 476 cases of 2,482, hops to another leaf under the
  same clock gate in 2,326 of 4,418, and hops across clock gates in 631 of 710. A hop inside a leaf has almost no skew,
  but at FF the clock-to-output of an ``SDFH`` leaves only about 10 ps over its scan-in hold and the 10 ps hold
  uncertainty, under the 15 ps margin of hold repair at global route.
* The tree was 781 ``BUFx24``, 19 ``BUFx12f`` and one ``BUFx16f``, with 110 dummy loads. The 449 leaf buffers, each
  driving about 12 flops, took 6.1 mW of the 12.2, and the 205 buffers above them 4.0 mW. Tree cells took 8.9 mW
  (internal and leakage) and the nets they drive 3.1 mW. The six clock gates took 0.02 mW.

Every trial started from release-2's placed database and ran the tree stage, and some ran on to global routing. The
flops' late latency is read at SS on placement estimates after the macro hook-up.

=====  ====================================================  ======================  =============================
trial  change                                                flops' latency (ps)     result
=====  ====================================================  ======================  =============================
rel.2  release-2's tree stage                                346.2 to 405.4          1,941 hold buffers after the tree
t1     every tree buffer sized net by net, 45 ps slew bound  340.7 to 421.5          nearly every buffer BUFx4f,
                                                                                     root included; stopped
t2     the same with a 30 ps bound                           338.5 to 413.1          stopped
t3     one master per depth from the clock pin, 30 ps        335.6 to 404.5          one long level-7 net kept the
                                                                                     whole level at BUFx24; stopped
t4     as t3, a net that BUFx24 cannot bring within the      333.7 to 394.1          the chains stitched again after
       bound no longer decides its level, and the chains                             the tree; the ring chain's
       stitched again in the tree's order                                            latency read stalled the timer
t6     as t4, the chains led by the eight earliest flops     333.7 to 394.1          setup -41.2 ps after the tree
                                                                                     on a usefulness macro path,
                                                                                     whose capture branch had its
                                                                                     delay buffers resized; 1,070
                                                                                     hold buffers after the tree,
                                                                                     1,726 in the first hold repair
                                                                                     at global route
t7     one master per height from the sinks, heights 1 and   338.9 to 393.0          leaves BUFx12f, their drivers
       2, the delay buffers left alone                                               BUFx24; setup -13.8 ps, 899
                                                                                     hold buffers after the tree
t8     heights 1 and 2 sized net by net                      349.8 to 398.9          setup -9.8 ps, 1,143 hold
                                                                                     buffers after the tree
t9     t8's tree, hold at global route repaired to 15 ps     349.8 to 398.9          no overflow, setup met; 1,349
       with the scan-in pins set aside, then to 5 ps                                 hold buffers at global route,
                                                                                     2,492 in all, 2 of them for
                                                                                     scan-in pins alone
=====  ====================================================  ======================  =============================

Sizing by depth (t3, t4, t6) put leaf nets and the upper nets of shorter branches in one group, and resized the delay
buffers that the builder had put above the ungated registers' tree. Counted by height from the sinks, the leaf
buffers and their drivers are groups of like nets, and every buffer above keeps the builder's master. Net by net
(t8), most leaves took ``BUFx4f`` (563 of 645) and the spread of the flops' latency fell from 59 to 49 ps. With
OpenSTA's default activity on the tree-stage databases, the clock group fell from 16.1 mW (release-2) to 6.8 mW (t8).
That comparison is not the workload's, which sign-off gives for release-3.

The chains stitched in the tree's order (t9) left 30 of 7,619 hops with a delay cell at global route, against 3,442 in
release-2. Hold repair at global route found 952 endpoints under 15 ps with the scan-in pins set aside, against 3,411
for every endpoint in release-2, and took 9.4 minutes on one thread against 27.6.
