signoff-2: second whole sign-off run, recorded
==============================================

We ran ``signoff run signoff/nuc.toml -j 6 --record`` on the same routed layout
as signoff-1, after the two configuration fixes of commit 374af67 and with the
kit's extra DRC rules left out (commit 668a567), and committed the
figures it wrote to ``runs/signoff.csv``.

Verdict
-------

``SIGNOFF OPEN nuc (not signed off): 28 passed; open: mutants; not
applicable: frozen, rebuilt, levels, faults, record``

Every check passed but ``mutants``, which stays on the pending list with its
six survivors (24 of 30 caught over all modules, 17 of 20 in control logic).
``structure`` and ``crossings``, which failed in signoff-1, now pass with the
lockup latch listed and the stale crossing entry removed. ``drc`` passes on the
kit's main rules:

::

    PASS  drc          3 of 3 items passed, 1632 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The extra rules are not checked on this layout. In signoff-1 three of their
six parts found nothing and three were stopped unfinished.

Figures
-------

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup slack                 +1.163 ns (func, slow)
Hold slack                  +0.065 ns (fast)
Power, typical corner       144.2 mW on the bench's workload
Static IR drop              0.10% VDD, 0.07% VSS
Die, core                   6.359 mm2, 6.220 mm2
Standard-cell area          1.656 mm2
Wire length                 4.43 m
Bench figures               1000 clocks per 1000 pixels, latency 5,297,
                            line period 1,296
Latency against the target  1,183 clocks inside ``5*T + 320``
==========================  ==========================================

Not checked by this run: the extra DRC rules, the inside of the SRAM macros
(the kit's black boxes) and glitch power.
