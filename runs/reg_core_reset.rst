=====================================
Register port across a core reset
=====================================

Cause
-----

The register front end gated ``reg_ack`` with the register reset only. An
acknowledge that had risen just after a ``clk_reg`` edge stayed high when
``rst_core_n`` fell before the host's next edge, so the host ended the access
while the core reset cleared the register that the access had just written.
The Atacamite-XBAR Interface, section Core reset alone, asks for the access to
be repeated after the reset instead.

The ``resets`` run of the top-level testbench now ends with a part that lets
the core reset fall between the rise of ``reg_ack`` and the next ``clk_reg``
edge, for writes and reads of the STREAM registers, CTRL, IDLE_TIME and
TBL_DATA, each read back after the reset. It also drives a host that takes
``reg_ack`` up to 4.5 ns before its edge, as the port's 5 ns output delay
allows. On the front end of commit c143f36 (``signoff run
signoff/xbar_top.toml --only bench``)::

    fail run/test=resets: BENCH FAIL resets: reg_ack did not fall with
        rst_core_n, although it had not been high at a clk_reg edge
        (at 2597.724 ns, clk_core edge 2209)
    fail run/test=reset_min,...: BENCH FAIL reset_min: IDLE_TIME after core
        reset in clk_reg cycle 5 of its write: register 02 reads 00000040,
        expected 00001005

The second line is the ``reset_min`` run with its expectation brought into
line with the Interface. Its host takes ``reg_ack`` just after the edge that
raised it, and it used to count such an access as finished.

Fix
---

``reg_ack`` is gated by the front end's copy of the core reset until it has
been high at a ``clk_reg`` edge. One flop (``acknowledge_shown``) samples the
gated acknowledge at that edge. If it was hidden, the acknowledge is taken back
at the next edge, the access stays active and is repeated after the reset. A
host that saw the acknowledge through its output delay drops ``reg_req``; the
front end then ends the repeat without an acknowledge, so the write takes
effect after the reset and the host's next access waits for it. TBL_INDEX is
written when the access ends, not when its acknowledge rises.

Results on RTL
--------------

.. table:: Checks of the repaired front end

   ============================================  ================  ==========================
   Check                                         Before (c143f36)  After
   ============================================  ================  ==========================
   Top bench, 12 runs                            10 pass, 2 fail   12 pass
   Top coverage and mutants (sign-off)           not run           pass, 1 survivor (hub)
   Grant traces, A0 and B1 (``make test``)       not run           pass
   Four-state after reset (``make four-state``)  not run           pass
   Mutant proof (``make reg-front-proof``)       pass              pass, 3 covers reached
   ============================================  ================  ==========================

The hub's survivor is caught by the ``schedule`` run of 4c7198b, after which
the top's mutant check catches 30 of 30 (20 of 20 in control logic).

The mutant proof failed on the first version of the repair: with the core
reset's copy free to rise in the cycle after it fell, a repeat could end in
the same cycle in which the host dropped ``reg_req``, and raise an
acknowledge for the host's next access. The repair therefore also ends a
repeat without an acknowledge when ``reg_req`` is low at that edge, and the
proof now assumes the copy stays low for five ``clk_reg`` cycles once it has
fallen, as the 40 ns minimum reset and the synchronizer give. With both, it
passes, and a third cover shows an acknowledge hidden by the core reset and
raised again.

The sign-off's mutant draw on the new sources left one survivor, in the hub
(``rtl/hub_entry_cache.v:124``, the write-index compare stuck at 1 while an
entry advances). No mutant of the register front end survives.
