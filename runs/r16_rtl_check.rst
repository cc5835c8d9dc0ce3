=======================================
R16 Netlist-to-RTL check of the egress
=======================================

Run: ``signoff run --only rtl`` on the synthesized and placed netlists of
commit 8092f71 (R14), then on the netlist synthesized with the change of
commit 0f87582, each through a copy of the configuration that names the
database at hand. The synthesized netlists have no scan ports, so their copy
lists no inserted ports.

Cause
=====

The egress keeps its queue state (``rebuild_valid``, ``other_valid``,
``rebuild_head``, ``other_head``) and ``rsp_valid`` once for the port and
credit logic and once in each of the eight 64-bit data groups. The copies
carry a keep attribute and the originals did not, so synthesis merged each
original into the first group's copy. In the netlist of R14 no flop carries
the originals' names, and ``rsp_valid`` is driven from
``u_egress.gen_data_group[0].copy_rsp_valid``.

The check then found the copies' next states reading RTL registers without a
partner, treated the copies as state vectors that synthesis might have
recoded, and compared them as whole vectors. Those vectors differ, and with
them the check gives up pairing merged and cloned registers for the whole
design, which left the parity queue's group head, five bits of the ingress
credit need, ``ch_par_chan[2]`` and the fault-table address without a
partner too. Its points file shows the vectors::

  differs registers u_egress.gen_data_group[0].copy_rebuild_valid
  unmatched registers u_egress.gen_data_group[0].copy_other_valid
  unmatched registers u_egress.rebuild_credit / u_egress.other_credit
  unmatched registers u_dat_queue.group_head / u_par_queue.group_head

Fix
===

The originals' always blocks carry the keep attribute as well, which adds
seven flops. This is an RTL change after freeze, made for this check.

Result
======

The check's figures before and after are listed below.

===========================  ==============  ==============  ===============
Netlist                      Outputs differ  States differ   Unpaired (RTL /
                                                             netlist)
===========================  ==============  ==============  ===============
R14 placed, before           4 of 1,669      5,686 of        60 / 54
                                             19,245
R14 synthesized, before      4 of 1,701      5,684 of        60 / 54
                                             19,245
synthesized with the fix     0 of 1,701      0 of 19,311     0 / 0
===========================  ==============  ==============  ===============

With the fix the check passes (7 of 7). It proved 19,303 of the 19,311 next
states. The other eight (``u_dat_queue.group_mask[*][6..7]``) rest on its
random runs, 64 runs of 20,000 cycles without a difference, as the check
allows. The macro inputs are all shown equal (1,633). The check on a placed,
scan-stitched netlist with the fix is part of the whole sign-off run.
