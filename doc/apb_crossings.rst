APB crossings
=============

The APB registers run on ``apb_pclk`` at 100 MHz and the core on ``clk`` at
1.0 GHz, with no phase relation between the two. ``msc_apb_regs`` holds both
sides of every crossing between them. Two handshakes carry the traffic: the
configuration goes from ``pclk`` to a core-side copy, and counter values come
back from a snapshot register in ``msc_counters``. Every crossing signal is a
single bit through a ``msc_sync`` two-flop synchronizer. Multi-bit values
cross only as held data that the receiving side samples after a synchronized
toggle has told it the data is stable.

.. csv-table::
   :header: "Signal", "From", "To", "Kind"
   :widths: 26, 10, 10, 54

   ``config_toggle``, ``pclk``, ``clk``, "toggle, one flip per configuration send"
   "``send_*`` (11 bits) and ``send_reload``", ``pclk``, ``clk``, "held data, sampled by the core on a toggle flip"
   ``config_toggle_seen``, ``clk``, ``pclk``, "acknowledge, follows the synchronized toggle"
   ``count_request``, ``pclk``, ``clk``, "toggle, one flip per counter read"
   "``snapshot_hits`` and ``snapshot_mispredicts`` (64 bits)", ``clk``, ``pclk``, "held data, sampled by ``pclk`` after the counter acknowledge"
   ``count_request_seen``, ``clk``, ``pclk``, "acknowledge, changes at the edge that loads the snapshot"
   ``config_loaded``, ``clk``, ``pclk``, "level, 0 from a core reset until a reload arrives"
   ``core_reset``, ``clk``, ``pclk``, "level, only for ``STATUS.CORE_RESET``"

Both acknowledges pass through one flop more than ``config_loaded`` on the ``pclk``
side. The core changes ``config_loaded`` at the same edge as an acknowledge or
earlier, so even when the two synchronizers resolve a cycle apart the ``pclk``
side never sees an acknowledge before the ``config_loaded`` that goes with it.

Configuration load
------------------

A write to ``CTRL`` or ``BIAS`` updates the register at the edge that
completes the transfer (``apb_psel``, ``apb_penable`` and ``apb_pready`` high)
and marks the configuration as dirty. A write that ``apb_presetn`` cuts off
after its setup phase therefore changes nothing. When no send is on its way, the ``pclk`` side copies
``CTRL`` and ``BIAS`` into the send register and flips ``config_toggle`` at
the same edge. The core sees the flip after its synchronizer, loads the send
register into its copy (``cfg_enable``, ``cfg_predict_en``, ``cfg_steer_en``,
``cfg_bias``) and echoes the toggle. The ``pclk`` side does not change the
send register until the echo is back, so a second write during a load waits
and goes out as the next send.

With no load on its way, the toggle flips one edge after the write
completes, and the core copy changes 2 to 3 ``clk`` cycles later. The echo takes
3 to 4 ``pclk`` edges back, after which ``STATUS.CONFIG_LOADED`` reads 1
again. ``CONFIG_LOADED`` is ``config_loaded`` as seen on ``pclk``, with no
dirty configuration and no send outstanding.

Counter read
------------

A read of ``HIT_COUNT`` or ``MISPREDICT_COUNT`` flips ``count_request`` at the
end of its setup phase and holds ``apb_pready`` low. The core sees the flip
after its synchronizer and pulses ``snapshot_take`` for one cycle, which copies
both counters into the snapshot register. At the same edge it echoes the
request. When the echo reaches ``pclk`` the snapshot has long been stable, and
the selected counter goes into ``apb_prdata`` with ``apb_pready``.

The snapshot register is not reset. A core reset therefore never changes it
while the ``pclk`` side may be sampling it. A read whose request arrives during
a core reset gets its echo but no snapshot, and it always ends with
``apb_pslverr`` as described below, so the unreset value is never returned.

.. csv-table::
   :header: "Access", "Wait states", "Note"
   :widths: 34, 16, 50

   "``CTRL``, ``BIAS``, ``STATUS``, unmapped, any write", 0, "``apb_pready`` is registered at the end of the setup phase"
   "counter read", 4, "5 when a synchronizer resolves a cycle late"
   "counter read after an aborted read or an APB reset", "up to 7", "waits for the earlier request's echo before it sends its own"
   "counter read while ``config_loaded`` is 0", 0, "completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0"
   "any access begun in the first four cycles after ``apb_presetn`` rises", "up to 3", "while the synchronized APB reset ends, one more when its synchronizer resolves late"

Core reset
----------

A core reset clears ``config_loaded`` one ``clk`` cycle after the synchronized
reset rises. The flag stays 0 until a reload arrives, so the ``pclk`` side sees
it even when the reset lasts only 3 ``clk`` cycles and falls between two
``pclk`` edges. While it sees ``config_loaded`` at 0, the ``pclk`` side sends
the configuration with ``send_reload`` = 1, and only a load with that bit set
sets ``config_loaded`` again. A load that was already on its way when the
reset began may still reach the core after the reset, but it does not set the
flag. Without this rule, such a load could end a short reset before ``pclk``
had seen it, and a counter read whose request the reset swallowed would take
the echo as its answer.

Loads that arrive while the core is in reset are not taken, but the core still
echoes them. So the ``pclk`` side never waits on the core during a reset. It
keeps resending every 4 ``pclk`` cycles, and the first send after the reset
ends sets the copy and ``config_loaded``.

.. csv-table::
   :header: "Case", "``cfg_loaded`` rises"
   :widths: 50, 50

   "reset of 3 ``clk`` cycles", "within 3 ``pclk`` cycles and 3 ``clk`` cycles after the synchronized reset rose"
   "longer reset", "within 4 ``pclk`` cycles and 3 ``clk`` cycles after the synchronized reset fell"

Counter reads are refused while the core is unavailable. A read that starts
while ``config_loaded`` reads 0 on ``pclk``, or while ``STATUS.CORE_RESET``
reads 1, completes at once with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. A
read that is waiting when ``config_loaded`` falls ends the same way. A read
whose snapshot was taken before the reset began may complete normally with
the count from before the reset.

As an example, take a read of ``HIT_COUNT`` whose request reaches the core
in the second cycle of a 3-cycle core reset. The core echoes the request
without a snapshot, and ``config_loaded`` is already 0. On ``pclk`` the
``config_loaded`` synchronizer reports the 0 no later than the echo, so the
read ends with ``apb_pslverr``. The ``pclk`` side then sends the reload, and
``cfg_loaded`` rises within 3 ``pclk`` cycles of the reset.

APB reset
---------

An APB reset returns ``CTRL``, ``BIAS`` and the send register to their reset
values, clears the toggles and drops any counter read. Clearing a toggle that
was 1 is itself a flip, and the core then loads the defaults from the send
register. The configuration is also marked dirty, so the defaults are sent
once more in the first cycle after the reset ends. Either way the core copy
ends with ``ENABLE`` = 0, and ``config_loaded`` stays 1, since the core itself
was not reset. The counters keep their values. When the request toggle was 1, a counter
read after the reset first waits for the echo of its clearing, then sends its
own request.

An APB reset may change the send register one ``pclk`` cycle after a send.
This is safe because ``clk`` is much faster than ``pclk``: the core has
sampled the register 2 to 3 ``clk`` cycles after the toggle flipped, long
before the next ``pclk`` edge. The handshakes need ``clk`` to be at least about
four times faster than ``pclk`` for this case alone.

Clock gates
-----------

Register banks with an enable are clocked through ``msc_clock_gate``, and each
gate's enable includes its domain's reset.

.. csv-table::
   :header: "Bank", "Clock", "Bits", "Enable"
   :widths: 30, 12, 10, 48

   "``CTRL`` and ``BIAS``", ``pclk``, 11, "register write or APB reset"
   "send register", ``pclk``, 12, "configuration send or APB reset"
   ``apb_prdata``, ``pclk``, 32, "response or APB reset"
   "core copy", ``clk``, 11, "configuration load or core reset"

The counters and the snapshot register in ``msc_counters`` use ordinary
enables, because that module has no ``scan_en`` input for a gate's test
enable.
