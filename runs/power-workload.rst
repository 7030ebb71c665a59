Power and IR drop on the sustained workload
===========================================

The requirements take a level's power, and the static IR drop judged on it, from the bench's
sustained workload. The partitions' sign-off configurations named no workload, so the sign-off
took each level's first bench run for its activity: for the ingress ``+test=random +seed=1``,
3,000 beats in about 17,500 cycles with a quarter of its lanes configuration packets, and for the
bank ``+test=random``. Neither is a sustained stream.

Each partition's configuration now has a ``[power] workload`` (``91dc2d6``): the ingress takes
its bench's ``test=balanced,seed=1``, four updates a cycle, and the bank takes a new run of its
unit bench, ``test=workload``, a stream of hits that retires one update a cycle
(``3b1394e``; the bench measures ``bench_workload_updates_per_cycle`` = 1). The top's power adds
the partitions' own runs, so it moves with them.

Power is at TT, IR drop static at the level's own supply pins or bumps, as the sign-off reports
them. Limits: 0.6% per partition, 2.4% at the top, 3% per rail in all.

=========== ============================================== =============================================
level       before: first bench run                        after: sustained workload
=========== ============================================== =============================================
ingress     2.15 mW; IR 0.14% VDD, 0.118% VSS              7.94 mW; IR 0.237% VDD, 0.200% VSS
            (``e3cde4a``, ``test=random``)                 (sign-off at ``4535883``, SIGNOFF PASS)
bank        32.5 mW; IR 0.178% VDD, 0.257% VSS             37.71 mW (32.0 mW of it the register files);
            (``348aeb1``, ``test=random``)                 IR 0.320% VDD, 0.464% VSS (sign-off of the
                                                           rebuilt bank, this build)
top         134.5 mW; IR 1.56% VDD, 1.48% VSS              161.0 mW; IR 1.813% VDD, 1.717% VSS
            (``c63bed2``, partitions at their first runs)  (sign-off of the rebuilt top, this build)
=========== ============================================== =============================================

The top's power adds its own logic on the top-level bench's workload to the partitions' figures
on their own workloads, so it rose with them. Summed per rail over the top and one partition
(the worse, the bank), the drop is 1.813 + 0.320 = 2.133% on VDD and 1.717 + 0.464 = 2.181% on
VSS, against 3%.

The bank's register files draw 32.0 of its 37.71 mW on the workload, as their typical view and
the sign-off's macro power state it. Both partitions stay inside their 0.6% share.
