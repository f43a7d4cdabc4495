Registers
=========

``uls_regs`` is the AXI4-Lite slave on clk_cfg. It holds the configuration registers, reads the
counters and performance extremes that its core half keeps on clk_core, and opens the windows
onto the descriptor table (owned by the sequencer) and the twiddle table (owned by the IFFT).
The register map, the window rules and the outcome of each reset are part of the interface
specification (see the interface document, sections Registers and Table windows). This page
covers how the unit works.

Structure
---------

=================== ========== =================================================================
Module              Clock      Contents
=================== ========== =================================================================
``uls_regs``        clk_cfg    boundary flops, held requests, executor, configuration registers,
                               read multiplexer, interrupt output
``uls_regs_events`` clk_core   seven 16-bit event counters, interrupt status, four performance
                               extremes
``uls_regs_window`` clk_core   one per table: turns a request toggle into one table access
=================== ========== =================================================================

clk_cfg is clk_core divided by two with aligned edges, so every path between the halves is a
timed one-period (1.0 ns) path and needs no synchronizer. The core half sees every clk_cfg
level for two core edges, so each action from clk_cfg is a toggle and the core acts when its
copy differs. Event pulses from the core are one core cycle long and would be missed on clk_cfg,
so they are counted on clk_core and the count is read across.

AXI handshakes
--------------

Every AXI input is registered at the boundary, together with the values that our ready and valid
outputs showed. A transfer is therefore seen one cycle after its edge. In that cycle the output
is masked by the registered pair, so no second transfer can follow. Each channel holds at most
one request: one write address, one write data and one read address. A write executes when both
its address and data are held and its response has not yet been sent. A read executes when no
write is ready to. The ready of a channel rises again when its response has been taken.

A register access executes in the cycle after the boundary flops show the transfer, and its
response is valid from the following edge, so ``cfg_bvalid`` (or ``cfg_rvalid``) rises two
clk_cfg cycles after the edge that accepted the last of address and data. While a table access
waits for its owner, a register access on the other channel waits for it, then executes as
above.

Every clk_cfg register takes the synchronized ``rst_cfg_n``. The ready and valid outputs and
``cfg_irq`` are also gated with ``rst_cfg_pin_n``, the pin itself, so they fall at the
assertion.

Table accesses
--------------

A table access loads the request registers (write enable, entry, 64-bit data, half select) and
toggles that table's request flag. The window module on clk_core issues ``desc_req`` (or
``twd_req``) for one core cycle with the address and data in its own registers, which stay put
until the next access, and it stays busy until ``desc_ack``. It captures ``desc_rdata`` on the
acknowledge. The cfg side waits one clk_cfg cycle after the toggle and then finishes when the
window's copy of the toggle matches and it is no longer busy.

The cfg side reads a core flop that is low from the first core edge in reset until the first
edge after it. The shortest core reset (three core cycles) keeps it low for three core cycles,
so at least one clk_cfg edge sees it and a reset is never missed. While it is low a table access
in progress is answered SLVERR, and a new one is answered SLVERR at once. This includes a
descriptor low word, which then leaves the staging register and STATUS bit 1 as they were, so a
high word written after the reset still pairs with the last low word that was answered OKAY.
The window's copy of the toggle follows the request while the core is in reset, so the
reset itself never looks like a request.

The flop, the window's busy flag and its copy of the toggle all take the core reset on the same
edge, so no access that the reset cut off is answered OKAY. One short reset is handled
differently. When the only clk_cfg edge that sees the flop low is the one at which the cfg side
waits after a toggle, that edge ends the access without a response, and the held request
executes again at the next edge, after the reset. The access is then carried out once and
answered as usual.

A cfg reset clears the toggles on clk_cfg. The core half follows them while clk_cfg is in reset
(it reads a clk_cfg flop that is low in that time), so no action or table access is taken from
the reset. The flop and the toggles take the reset on the same clk_cfg edge, so the core never
sees a cleared toggle while the flop is still high. A table access that was already issued is
finished, because the table owner will acknowledge it, and its answer is dropped.

Verification
------------

``model/uls_model/regs.py`` holds the register map and a model of the answers to single
accesses. ``tests/unit/front/regs_cases.py`` turns a list of accesses into expected responses
and data: every register's reset value, full and partial strobes on every configuration
register, refused scrambler seeds, read-only and unmapped addresses, descriptor low and high
words, a lone low word, partial strobes on both windows, twiddle words, and every kind of
window access while the core reset is held, with a low word staged before it and paired with a
high word after it.
``tests/unit/front/regs_tb.sv`` runs them against a table model that acknowledges after one to
six core cycles, with the master's valid signals in random order. It then checks event counts
from pulses in back-to-back core cycles, the interrupt with its enable and write-one-to-clear,
counter and extreme clears, 300 more events on every counter (each must then read past 255),
a 3 ns core reset while a table write waits for its acknowledge
(exactly one SLVERR), table accesses during a core reset (SLVERR) and in the first cycle after it
(OKAY), a cfg reset with a write in flight (ready outputs low 1 ps after the assertion, no
response), and an access in the first cycle after the cfg reset.

``tests/unit/reset/regs_reset_tb.sv`` (run by ``python3 tests/unit/reset/run.py``, part of
``make test``) resets this unit at 40 phases with each liveness flop seeing its reset 0.2 ns after
the rest of its domain, as skew in the reset tree could. A cfg reset with both table toggles odd
and the request registers holding a twiddle or a descriptor write must write no table entry, and
one after a counter clear or an IRQ_STATUS write must not repeat it. A core reset early in a
descriptor or twiddle write, or around its acknowledge, must answer a write that it cut off
SLVERR, and a write answered OKAY must read back.

Open items
----------

* Counters are 16 bits wide and wrap.
* The read of a core counter crosses to clk_cfg in one core period. The flow must time these
  paths with the clk_core to clk_cfg relation and not treat them as asynchronous.
