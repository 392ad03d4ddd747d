Truss-LSE interface specification
=================================

Truss-LSE takes grey-scale frames of 640-pixel lines on an 8-bit AXI4-Stream in the ``clk_pix`` domain and returns the straight line segments it finds on a 64-bit AXI4-Stream in the ``clk_core`` domain. A 144-bit bus of a neighbouring block passes through it with a latency of exactly two core cycles. This document gives what is seen at the ports, cycle by cycle where the output depends on it, so that a testbench and a reference model can be written from it alone. The Truss-LSE plan gives the floorplan, clocking and budgets.

Every value below is an unsigned integer unless it is called signed. ``LANES`` is the number of walk lanes (the sizing parameter of the package ``truss_pkg``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 130 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_pix_n``
     - in
     - 1
     - asynchronous
     - pixel reset, active low
   * - ``s_pix_tdata``
     - in
     - 8
     - ``clk_pix``
     - pixel or configuration byte
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``clk_pix``
     - beat valid
   * - ``s_pix_tready``
     - out
     - 1
     - ``clk_pix``
     - beat accepted when high together with ``s_pix_tvalid``
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk_pix``
     - last beat of a configuration packet or of a line
   * - ``s_pix_tuser``
     - in
     - 1
     - ``clk_pix``
     - beat belongs to a configuration packet
   * - ``m_seg_tdata``
     - out
     - 64
     - ``clk_core``
     - segment word or frame trailer
   * - ``m_seg_tvalid``
     - out
     - 1
     - ``clk_core``
     - word valid
   * - ``m_seg_tready``
     - in
     - 1
     - ``clk_core``
     - word taken when high together with ``m_seg_tvalid``
   * - ``m_seg_tlast``
     - out
     - 1
     - ``clk_core``
     - high on the frame trailer only
   * - ``feed_in``
     - in
     - 144
     - ``clk_core``
     - through bus input
   * - ``feed_out``
     - out
     - 144
     - ``clk_core``
     - ``feed_in`` delayed by exactly two ``clk_core`` cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - changes with the shift clock (Scan test)
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - scan chain inputs, chain 15 in the ``clk_pix`` domain
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - static
     - memory BIST mode
   * - ``mbist_done``
     - out
     - 1
     - ``clk_core``
     - memory BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk_core``
     - memory BIST found a mismatch

Both streams follow AXI4-Stream handshakes. A beat moves in a cycle in which valid and ready are both high. Truss-LSE never lowers ``m_seg_tvalid`` or changes ``m_seg_tdata`` before the word is taken. The source of ``s_pix`` may insert idle cycles anywhere.

Input stream
------------

The input stream carries configuration packets and pixel lines. A beat with ``s_pix_tuser`` high belongs to a configuration packet, and ``s_pix_tlast`` marks its last beat. A configuration packet has exactly eight beats.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Use
   * - 0
     - 7:0
     - ``grad_threshold``
     - smallest gradient magnitude of an edge pixel
   * - 1
     - 7:0
     - ``anchor_threshold``
     - margin of an anchor over its two cross neighbours
   * - 2
     - 3:0
     - ``scan_interval``
     - spacing of the scan grid in pixels and rows, 0 is taken as 1
   * - 3
     - 7:0
     - ``fit_error``
     - largest offset along ``v`` of a new pixel from the segment's fitted line (Fitting), in quarter pixels
   * - 4
     - 7:0
     - ``min_length[7:0]``
     - smallest pixel count of a segment that is sent
   * - 5
     - 1:0
     - ``min_length[9:8]``
     -
   * - 6
     - 7:0
     - ``frame_height[7:0]``
     - lines in the frame, 1 to 1023
   * - 7
     - 1:0
     - ``frame_height[9:8]``
     -

Unused bits are ignored. A packet is applied only when it has exactly eight beats, ``s_pix_tuser`` is high on all of them, ``s_pix_tlast`` is high on the eighth and low on the others, and ``frame_height`` is not zero. Any other run of ``s_pix_tuser`` beats ending in ``s_pix_tlast`` is discarded, and so is a run cut by a beat with ``s_pix_tuser`` low. A discarded packet changes nothing.

The frame follows its packet. It has exactly ``frame_height`` lines of exactly 640 pixels, taken in order from the next ``frame_height x 640`` beats. While a frame is open, ``s_pix_tuser`` and ``s_pix_tlast`` are ignored, so a line ends after its 640th pixel whatever ``s_pix_tlast`` says. A source should still raise ``s_pix_tlast`` on the last pixel of every line, and must keep ``s_pix_tuser`` low on every pixel beat, because after a reset the block looks for a packet among the remaining beats. Between frames, beats with ``s_pix_tuser`` low are dropped. The next configuration packet can be sent as soon as the last pixel of a frame has been sent. The front end takes the next frame's first pixel only three line steps (about 1,930 core cycles) after the last pixel, so ``s_pix_tready`` can be low that long between frames. Frames may follow each other with different configurations, and each frame is processed with its own.

Processing
----------

The processing is defined on a frame's pixels ``p(x, y)``, with ``x`` from 0 to 639 and ``y`` from 0 to ``frame_height - 1``. Coordinates outside the frame are clamped to its edge for the front end: ``cx(x) = min(max(x, 0), 639)`` and ``cy(y) = min(max(y, 0), frame_height - 1)``.

Smoothing
~~~~~~~~~

The 5x5 Gaussian uses the weights ``g = (1, 4, 6, 4, 1)``.

``s(x, y) = (sum over i, j from 0 to 4 of g[i] g[j] p(cx(x + i - 2), cy(y + j - 2)) + 128) >> 8``

The result lies in 0 to 255.

Gradient
~~~~~~~~

The Sobel operator works on ``s`` with the same clamping. Here ``S(x, y)`` is ``s(cx(x), cy(y))``.

``gx(x, y) = S(x+1, y-1) + 2 S(x+1, y) + S(x+1, y+1) - S(x-1, y-1) - 2 S(x-1, y) - S(x-1, y+1)``

``gy(x, y) = S(x-1, y+1) + 2 S(x, y+1) + S(x+1, y+1) - S(x-1, y-1) - 2 S(x, y-1) - S(x+1, y-1)``

Both are signed and lie in -1020 to 1020. The raw magnitude is ``m = (|gx| + |gy|) >> 3``, in 0 to 255. The stored magnitude is ``mag = m`` when ``m >= grad_threshold`` and 0 otherwise. A pixel is an edge pixel when its ``mag`` is not zero. Its direction bit is ``dir = 1`` when ``|gx| >= |gy|`` (the edge runs north and south, a vertical edge) and ``dir = 0`` otherwise (a horizontal edge).

Entries and halves
~~~~~~~~~~~~~~~~~~

Each pixel gets a 10-bit entry: ``mag`` in bits 7:0, ``dir`` in bit 8 and the used flag in bit 9. The used flag is 0 when the entry is written and is set when a walk takes the pixel.

A frame's lines are grouped into halves of 16 lines. Half ``k`` of a frame holds lines ``16k`` to ``min(16k + 15, frame_height - 1)``, and ``rows(k)`` is its line count (16, except perhaps for the last half). Within a half, a pixel is addressed by ``x`` and its row ``r = y - 16k``. A half is walked when all its entries are stored, and a walk never leaves its half: positions with ``x < 0``, ``x > 639``, ``r < 0`` or ``r >= rows(k)`` are outside, and an outside position has ``mag = 0``, so it is never an edge pixel.

Walk engine
~~~~~~~~~~~

The walk engine walks one half at a time, with the configuration of the half's frame. Its behaviour is stated in walk cycles. Walk cycle 0 is the first cycle of the half's walk, and the count goes up by one in every core cycle in which the walk engine is not frozen (see Back-pressure). Everything below happens in walk cycles, so the result of a walk depends only on the half's entries and its configuration, never on when pixels arrived or when segments were taken.

The band buffer has 16 banks. The entry of ``(x, r)`` lies in bank ``(x + 3r) mod 16``. In walk cycle ``c`` bank ``5c mod 16`` is reserved for storing the next half and can be granted to no walk client. The reserved bank steps by 5 so that it does not travel along with the scanner, whose banks step by ``scan_interval`` from one grid position to the next (with a step of 1 the scanner was held to one grid position every ``scan_interval`` cycles). The bank of a position outside the half is computed the same way, modulo 16 in the mathematical sense, so ``(-1, 0)`` is in bank 15 and ``(0, -1)`` in bank 13. While no half is being walked, the store may use every bank.

There are ``LANES`` walk lanes, numbered from 0, and one anchor scanner. Each client presents at most one request a cycle, which names a fixed set of banks. Requests are granted whole in one priority order. In walk cycle ``c`` the lanes are ordered ``c mod LANES``, ``c mod LANES + 1`` and so on, modulo ``LANES``. The scanner comes after all lanes, except when the anchor queue holds fewer than ``LANES`` anchors at the start of cycle ``c``, in which case it comes before them. Clients are taken in this order, and each is granted if none of its banks is reserved or granted to a client taken before it. A client that is not granted presents the same request again in the next cycle.

An access granted in walk cycle ``c`` reads the bank as it stands after every access granted before ``c``. Its data reach the client for use in walk cycle ``c + 3``. A mark (the setting of a used flag) granted in cycle ``c`` is seen by every read granted after ``c``. The data of a read are captured beside the bank in the core cycle after the access, whether or not that cycle is frozen, and are held until the next walk access of that bank.

Anchor scanner
^^^^^^^^^^^^^^

The scan grid of a half holds the positions with ``x`` and ``r`` both multiples of ``scan_interval`` and ``r < rows(k)``. The scanner takes the grid in row order, ``r`` first, then ``x``. For each grid position ``P`` it requests the five banks of ``P`` and of its neighbours to the north ``(x, r-1)``, south ``(x, r+1)``, west ``(x-1, r)`` and east ``(x+1, r)``, also when a neighbour is outside. The request for the next grid position is presented in the cycle after the previous one is granted, and the first in walk cycle 0, subject to the queue limit below.

With the data in cycle ``g + 3`` (``g`` the grant cycle), ``P`` is pushed onto the anchor queue when ``mag(P)`` is not zero, its used flag is 0, and ``mag(P) >= mag(Q) + anchor_threshold`` (integers, no wrap) for both cross neighbours ``Q``: north and south for ``dir(P) = 0``, west and east for ``dir(P) = 1``. The queued anchor carries ``x``, ``r`` and ``dir``.

The queue holds 512 anchors. The scanner presents a request in cycle ``c`` only when the anchors in the queue at the start of ``c`` plus its requests granted in cycles ``c - 3`` to ``c - 1`` are fewer than 512. The limit is tested again in every cycle, also for a request that was refused.

Anchor queue
^^^^^^^^^^^^

Anchors leave the queue in the order they were pushed. An anchor pushed in cycle ``q`` can be taken in cycle ``q + 3`` at the earliest, and at most one anchor is taken a cycle. In each cycle in which the oldest anchor in the queue can be taken and at least one lane is idle, the lowest-numbered idle lane takes it. The count of the queue at the start of cycle ``c`` includes every anchor pushed before ``c`` and not taken before ``c``.

Walks
^^^^^

A walk follows the ridge from its anchor ``A`` first in direction ``d1`` and then in direction ``d2``: east and then west for ``dir(A) = 0``, south and then north for ``dir(A) = 1``. A lane that takes an anchor in cycle ``t`` presents its first request in cycle ``t + 1``.

Every request of a lane is a step, which names four banks: a centre position ``C`` and its three forward neighbours in the step's direction. The forward neighbours of ``(x, r)`` are, in this order of preference:

.. list-table::
   :header-rows: 1

   * - Direction
     - Straight
     - Second
     - Third
   * - east
     - ``(x+1, r)``
     - ``(x+1, r-1)``
     - ``(x+1, r+1)``
   * - west
     - ``(x-1, r)``
     - ``(x-1, r-1)``
     - ``(x-1, r+1)``
   * - south
     - ``(x, r+1)``
     - ``(x-1, r+1)``
     - ``(x+1, r+1)``
   * - north
     - ``(x, r-1)``
     - ``(x-1, r-1)``
     - ``(x+1, r-1)``

The four banks are distinct in every direction. A step is requested with all four banks also when some positions are outside. A step granted in cycle ``c`` has its pick in cycle ``c + 3``, and the lane presents its next request in cycle ``c + 4``. There are three kinds of step:

- the anchor step, the first of a walk, which reads ``A`` and its forward neighbours in ``d1``;
- the turn step, which marks ``A`` and reads its forward neighbours in ``d2``;
- the follow step, which marks its centre (the pixel picked by the step before) and reads its forward neighbours.

Pick lists make a pixel that a lane has taken but not yet marked visible to every lane. Each lane shows up to three positions: its anchor, if taken, from the pick of its anchor step until the end of cycle ``m + 3``, with ``m`` the grant cycle of its turn step; and each picked pixel, from its pick until the end of cycle ``m + 3``, with ``m`` the grant cycle of the follow step that marks it. A position entered at a pick in cycle ``p`` is seen by picks in cycles after ``p``.

At the pick of a step, a forward neighbour is a candidate when it is inside, its ``mag`` is not zero, its used flag is 0 and it is on no lane's pick list. The lane's choice is the candidate with the largest ``mag``, and between equal ``mag`` the one first in the order of preference. At the pick of an anchor step the lane first tests ``A``: the anchor claim holds when ``A``'s used flag is 0 and ``A`` is on no pick list. The choice is only made when the anchor claim holds.

Two lanes can never claim the same position in one cycle. Every position a lane claims in cycle ``p`` (its anchor or its choice) was read by its step granted in cycle ``p - 3``, and two steps granted in one cycle have no bank in common. The RTL checks this with an assertion and has no logic to settle such a claim.

The outcome of a pick in cycle ``p``:

- Anchor step whose anchor claim fails: the anchor is dropped, nothing is counted, and the lane is idle from cycle ``p + 1``.
- Anchor step whose anchor claim holds: ``A`` is taken, counted as walked and goes to the fitter. If the choice holds, the chosen pixel is taken and the next request is a follow step in ``d1`` with that pixel as centre. Otherwise the next request is the turn step.
- Turn step or follow step: if the choice holds, the chosen pixel is taken and the next request is a follow step in the same direction with that pixel as centre. Otherwise the direction ends. After ``d1`` the next request is the turn step. After ``d2`` the walk ends and the lane is idle from cycle ``p + 1``.

Every taken pixel is counted as walked and goes to the lane's fitter in walk order. The last pixel taken in each direction is marked by the step whose choice fails.

The walk of a half ends in the first walk cycle ``c`` in which the scanner has been granted its last grid position at ``c - 4`` or earlier, the queue is empty and every lane is idle. That ``c`` is the half's count of walk cycles. For example, when the last grid position is granted in walk cycle 102 and no anchor is pushed, the count is 106.

Fitting
^^^^^^^

Each lane has a fitter, which turns the pixels of a walk into segments. A segment keeps the sums ``n``, ``Su``, ``Sv``, ``Suu`` and ``Suv`` of positions relative to its origin ``(x0, r0)``. For ``dir(A) = 0`` a pixel ``(x, r)`` gives ``u = x - x0`` and ``v = r - r0``, and for ``dir(A) = 1`` ``u = r - r0`` and ``v = x - x0``. A pixel is tested against the segment's sums before it is added:

``D = n Suu - Su^2``, ``E = Sv Suu - Su Suv``, ``B = n Suv - Su Sv``, ``e = D v - E - B u``

The pixel fits when ``4 |e| <= fit_error x D``. With fewer than two pixels ``D``, ``E``, ``B`` and ``e`` are 0 and every pixel fits. All arithmetic is exact and signed. A fitting pixel is added to the sums.

A walk builds its segments as follows. The anchor segment has the origin ``A`` and starts with ``A``. Pixels of ``d1`` go to the anchor segment until the first that does not fit. That pixel opens a new segment with itself as origin, and later pixels of ``d1`` go to the newest segment, each misfit closing it and opening the next. The newest segment of ``d1`` is closed when ``d1`` ends. The pixels of ``d2`` go again to the anchor segment, which still has ``A`` as origin and takes in the pixels of ``d2`` until the first that does not fit. This is how the two segments that meet at the anchor merge when they are collinear. That misfit closes the anchor segment and opens a new one, and from then on ``d2`` is treated as ``d1``. When the walk ends, every open segment is closed.

A closed segment with ``n >= min_length`` is sent. Its start is its first pixel and its end its last pixel in walk order, except for the anchor segment, whose start is the last pixel it took in ``d2`` (``A`` if none) and whose end is the last pixel it took in ``d1`` (``A`` if none). Segment coordinates are frame coordinates, ``y = 16k + r``.

Output stream
-------------

Every frame gives its segment words and then exactly one frame trailer, the only word with ``m_seg_tlast`` high. The words of a frame's segments may come in any order, but every one comes after the trailer of the frame before and before the frame's own trailer. The trailer is sent when the walk of the frame's last half has ended and all its segments are sent, without waiting for the next frame.

.. list-table:: Segment word (kind 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - start ``x``
   * - 19:10
     - start ``y``
   * - 29:20
     - end ``x``
   * - 39:30
     - end ``y``
   * - 49:40
     - pixel count ``n``
   * - 50
     - ``dir`` of the anchor
   * - 61:51
     - 0
   * - 63:62
     - kind, ``2'b01``

.. list-table:: Frame trailer (kind 2)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - edge pixels walked in the frame (taken pixels, anchors included)
   * - 47:20
     - walk cycles of the frame (sum over its halves)
   * - 48
     - cut short
   * - 61:49
     - 0
   * - 63:62
     - kind, ``2'b10``

The walk rate of a frame is its edge pixels walked divided by its walk cycles. It is counted in walk cycles, not core cycles, because the walk engine is idle while a half fills and frozen while the output is held back, and neither depends on the walk engine. A 48-line frame takes about 40,000 core cycles just to arrive at 100 MHz.

Back-pressure
-------------

When ``m_seg_tready`` holds words back, the output queue fills and the whole walk engine freezes at once: the lanes, the scanner, the anchor queue, the bank crossbar and the fitters keep their state, and no bank access is made except by the store of the next half. A frozen cycle is not a walk cycle. During a freeze the store of the next half may write only bank ``5c mod 16``, with ``c`` the frozen walk cycle, and goes on until it needs another bank. When the store cannot go on, the front end and then the pixel FIFO fill, and ``s_pix_tready`` falls. No word is lost and no result changes.

Through bus
-----------

``feed_out`` in cycle ``t`` equals ``feed_in`` in cycle ``t - 2`` of ``clk_core`` in the functional and memory BIST modes and through any reset, because the two stages have no reset. After power-up ``feed_out`` is unknown for two cycles. The two stages are on the scan chains, so during scan shift ``feed_out`` carries chain data.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. A reset must be held low for at least 16 cycles of ``clk_pix`` (160 ns), and both clocks must run while it is held. This covers the synchronizers in both directions and the clearing of the pixel FIFO described below.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_core_n`` low
     - Every ``clk_core`` register is reset, except the through bus and the pixel FIFO's pointers, which follow the sequence below. ``m_seg_tvalid`` is low at once. ``s_pix_tready`` falls through a synchronizer, so that the running source never sees it change inside its setup window. It can still be high as sampled at the first three rising edges of ``clk_pix`` after the pin falls, and is low from the 4th, or from the 5th if the synchronizer's first stage settles late. Beats accepted until then stay in the FIFO for the core, as described below.
   * - ``rst_core_n`` released
     - The first word on ``m_seg`` is a trailer with zero counts and the cut-short bit set, sent before any other word. This includes power-up. If ``rst_pix_n`` is high and ``mbist_en`` is low, ``s_pix_tready`` is high as sampled at the 8th rising edge of ``clk_pix`` after the pin rises at the latest, or at the 10th if the first stages of the synchronizers settle late, also when the pixel FIFO was full at the reset. The first beat that the core takes, which can be one accepted while the pin was low, is taken as a possible start of a configuration packet.
   * - ``rst_pix_n`` low
     - Every ``clk_pix`` register is reset, except the pixel FIFO's pointers and storage, which follow the sequence below, and ``s_pix_tready`` is low at once. The pixel FIFO is emptied. An open frame is cut short: the core drops the rest of the frame, finishes the walk of a half already being walked, and ends the frame with a trailer whose cut-short bit is set.
   * - ``rst_pix_n`` released
     - If the core is out of reset, ``s_pix_tready`` is high as sampled at the 8th rising edge of ``clk_pix`` after the pin rises at the latest, also if the first stages of the synchronizers settle late. The core waits for a complete configuration packet.
   * - Both low
     - As both rows above. After release the output starts with the zero trailer.

After either reset the core drops beats up to the next complete configuration packet, so a packet cut by a reset is discarded, as is the rest of the frame that was open. From release 1.4 a core reset alone cuts a packet only where the core had already taken some of its beats from the FIFO. With a source that goes on with its stream, a packet whose first beat is accepted at or after the fall of ``rst_core_n`` is applied if it is complete, while for one that begins a few ``clk_pix`` cycles before the fall the outcome depends on how far the core had read, so a testbench checks exactly every frame whose packet begins at or after the fall. A frame is open from the cycle in which the core applies its packet until the core has taken its last pixel from the FIFO. A pixel reset outside an open frame cuts nothing and sends no trailer. The segments of a cut frame are those of the halves whose walk began before the cut. Which halves those are depends on timing, so a testbench checks the cut frame only for its flagged trailer, and checks exactly every frame whose packet is sent after the reset is released.

The reset of one domain alone leaves the other domain running in a defined state. The pixel FIFO's pointers, storage and the synchronizers between its sides are reset only while both resets are low. A reset of one domain alone stops the side in reset at once (no write, or no read), and the other side learns of it through a synchronizer and stops too. After a pixel reset the read side then empties the FIFO by stepping its Gray pointer up to the write pointer without passing words on. This takes about 6 ``clk_pix`` cycles with an empty FIFO and about 15 with a full one, inside the minimum reset length. From release 1.4 a core reset alone keeps every beat in the FIFO, those accepted after ``rst_core_n`` fell included, and the core takes them after its release, dropping beats up to the next complete configuration packet as after any reset. Earlier releases empty the FIFO after a core reset as well, so those beats are lost. Neither side writes or reads again until it has seen, through a synchronizer, that the other side is out of reset. A pointer therefore never changes in more than one bit while the other side samples it, and no word written before a pixel reset reaches the core.

Test modes
----------

``test_mode`` and ``mbist_en`` are static. They must be set before the resets are released and held while the mode lasts. With ``test_mode`` high every reset synchronizer passes its reset pin straight through, so the tester controls the resets.

Scan test
~~~~~~~~~

Every flop is a scan flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, except the spare flops (from release 1.3). Chains 0 to 14 are clocked by ``clk_core`` and chain 15 by ``clk_pix``. In scan test ``test_mode`` is high, ``mbist_en`` is low, both clocks run at 40 ns (25 MHz) and both reset pins are held high, since they reach the flops directly. A pattern is loaded with ``scan_en`` high, captured with ``scan_en`` low for one rising edge, and unloaded with ``scan_en`` high while the next pattern is loaded.

While ``scan_en`` is high every flop takes the bit of the flop before it on its chain at each rising edge of its clock, and every clock gate is open. From release 1.2 every SRAM port is deselected: both memory enables of each port are held low whatever the logic drives, which is ``A_MEN`` and ``A_BIST_MEN`` of each of the 16 banks and 6 line buffers and ``A_MEN``, ``A_BIST_MEN``, ``B_MEN`` and ``B_BIST_MEN`` of the anchor queue. The other inputs of the macros (address, data, mask, write and read enables) follow the chain data, and the macros ignore them. So no macro is read or written in shift, its contents stay as they were, and its outputs keep the data of its last read for any number of shift cycles. ``feed_out``, ``m_seg_*`` and ``s_pix_tready`` carry whatever the chain data drive.

At the capture edge every flop takes its functional input, each clock gate follows its own enable, and each SRAM port is enabled as the loaded state asks, through its functional or its BIST pins. A macro can therefore be read or written at the capture edge. Its outputs then hold that read through the unload and the next load, so a register fed from them can take it only at the next capture edge. For example, a bank read at the capture edge of pattern ``k`` reaches the bank's read-data register at the capture edge of pattern ``k + 1``, whether or not that edge reads the bank again.

Captures from ``clk_pix`` into ``clk_core`` registers must be masked. Both clock pins take the tester's one clock, but the ``clk_core`` tree reaches its registers about 1.6 ns (slow corner) or 0.7 ns (fast corner) after the ``clk_pix`` tree reaches its own, so a ``clk_pix`` register that changes at a capture edge can reach a ``clk_core`` register before that register captures. The tester treats the value captured by each register in the table below as unknown, and with several capture edges in a row, also everything that these registers feed after the first. Hold from ``clk_core`` into ``clk_pix`` registers is met, and no other register takes a ``clk_pix`` register's output at a capture edge. This holds for the netlists of every release.

.. list-table:: Registers whose captures are masked (87)
   :header-rows: 1

   * - Registers
     - Count
     - Fed from
   * - ``u_frame.cfg_grad_threshold``, ``cfg_anchor_threshold``, ``cfg_scan_interval``, ``cfg_fit_error``, ``cfg_min_length``, ``cfg_frame_height``
     - 48
     - the FIFO words, through ``rd_data``
   * - ``u_frame.pix_data``
     - 8
     - the FIFO words
   * - ``u_frame.run_count``, ``u_frame.in_frame``, ``u_frame.line``, ``u_frame.column``
     - 25
     - ``s_pix_tuser`` and ``s_pix_tlast`` of the FIFO words
   * - ``u_pix_fifo.g_wr_sync[4:0].u_sync.stage1``
     - 5
     - the write pointer ``u_pix_fifo.wr_gray``
   * - ``u_pix_fifo.u_stop_sync.stage1``
     - 1
     - ``u_pix_fifo.pix_stop``

The tester must meet the timing below. Times count from the rising edge of the clock at the block's registers, as for every port (Truss-LSE integration notes, Port budgets). With the clocks in phase, ``scan_en`` has the same window against both. With a phase offset between them it must change inside both windows.

.. list-table:: Scan timing at 40 ns
   :header-rows: 1

   * - Port
     - Clock
     - Timing
   * - ``scan_in[14:0]``
     - ``clk_core``
     - changes 0 to 10.0 ns after a rising edge
   * - ``scan_in[15]``
     - ``clk_pix``
     - changes 0 to 10.0 ns after a rising edge
   * - ``scan_en``
     - ``clk_core`` and ``clk_pix``
     - changes 0 to 10.0 ns after a rising edge of each
   * - ``scan_out[14:0]``
     - ``clk_core``
     - settled 30.0 ns after a rising edge, held until the next rising edge
   * - ``scan_out[15]``
     - ``clk_pix``
     - settled 30.0 ns after a rising edge, held until the next rising edge

In a capture ``scan_en`` is low for exactly one rising edge. It falls 0 to 10.0 ns after the last shift edge of a load, is low at the following rising edge, which is the capture edge, and rises 0 to 10.0 ns after it, so the edge after that is the first shift edge of the unload. With ``scan_en`` in this window the block meets its timing at 40 ns at every shift and capture edge, from ``scan_en`` to every flop's scan enable, every clock gate's test enable and the 48 memory enables. Several capture edges in a row at 40 ns are allowed as well.

From release 1.2 the sign-off at 25 MHz covers the three shift patterns below, for timing, power and static IR drop. Each shifts all 16 chains at once, and a chain is full once as many bits have entered as the longest chain has flops (744 flops in releases 1.1 and 1.2).

.. list-table:: Shift patterns
   :header-rows: 1

   * - Pattern
     - Sequence
     - Toggles of each flop a shift cycle
   * - Random fill
     - Every ``scan_in`` carries random bits. Each load fills every chain, then comes one capture edge, and the next load shifts the captured state out.
     - 0.5 on average
   * - 0011 chain test
     - ``scan_en`` stays high and every ``scan_in`` repeats 0, 0, 1, 1. Once a chain is full, each bit at its ``scan_out`` is the inverse of the bit two cycles before.
     - 0.5
   * - 0101 chain test
     - ``scan_en`` stays high and every ``scan_in`` alternates. Once a chain is full, each bit at its ``scan_out`` is the inverse of the bit before.
     - 1

In the netlists of releases 1.0 and 1.1 the SRAM enables are not held in shift. They follow the chain data through the bank crossbar's grants, the band writer's store enables and the BIST group registers, so on a large share of shift edges the macros are read and written at addresses and with data taken from the chains. In those releases a macro's contents after any shift are unknown, its outputs change during shift, and at a capture edge its read-data register takes whatever the macro last read during the shift. A test of those netlists must treat the SRAM contents and outputs as unknown after a shift.

Memory BIST
~~~~~~~~~~~

With ``mbist_en`` high the memory BIST runs once after ``rst_core_n`` is released and tests every SRAM through its BIST port. Each macro gets the March C- sequence ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)`` over 512 addresses twice, first with all-zero data and then with the checkerboard ``0x55...``. One pass takes 10 x 512 = 5,120 cycles, so the test of a macro takes 10,240. The 256-word line buffers are enabled only at addresses below 256, where every word of theirs gets the same sequence. On the two-port anchor queue the first pass writes through port A and the second through port B, and both ports are read in both passes.

The 23 macros are tested in five groups, one after another, in the order of the table below. Groups 0 to 3 hold the 16 banks of the band buffer, and each of them takes exactly one bank from each of the four pin channels, so that its current is shared by both bank groups and both channel heights. Banks 0 to 3 open onto the upper pin channel of the west bank group and banks 4 to 7 onto its lower one, and banks 8 to 11 and 12 to 15 do the same in the east group, so group ``g`` (0 to 3) takes banks ``g``, ``g + 4``, ``g + 8`` and ``g + 12``. Group 4 holds no bank. It takes the anchor queue and all six line buffers, which together draw less SRAM power than four banks because the line buffers are enabled for only half of each pass. The Truss-LSE plan (Memory BIST in groups) derives each group's power.

Cycle counts are the rising edges of ``clk_core`` after ``rst_core_n`` rises, numbered from 1 as the top testbench counts them. The value of a signal at count ``n`` is the one sampled at that edge, and a macro takes an access at count ``n`` when its BIST pins carry the access at that edge.

.. list-table:: Memory BIST groups
   :header-rows: 1

   * - Group
     - Banks
     - Line buffers
     - Anchor queue
     - Accesses at counts
   * - 0
     - 0, 4, 8, 12
     -
     -
     - 5 to 10,244
   * - 1
     - 1, 5, 9, 13
     -
     -
     - 10,245 to 20,484
   * - 2
     - 2, 6, 10, 14
     -
     -
     - 20,485 to 30,724
   * - 3
     - 3, 7, 11, 15
     -
     -
     - 30,725 to 40,964
   * - 4
     -
     - all six, ``g_raw[0]`` to ``g_raw[3]``, ``g_smooth[0]`` and ``g_smooth[1]``
     - both ports
     - 40,965 to 51,204

The macros are ``u_front.g_raw[i].u_lb.u_ram`` and ``u_front.g_smooth[i].u_lb.u_ram`` (line buffers), ``u_band.g_bank[b].u_bank.u_ram`` (banks) and ``u_walk.u_anchor_fifo.u_ram.u_ram`` (anchor queue). Group ``g`` takes its accesses in the 10,240 counts from ``5 + 10,240 g``, and each group starts at the count after the last access of the one before. The accesses take 5 x 10,240 = 51,200 cycles in all, and ``mbist_done`` is high from count 51,210, about 394 us after the release at 130 MHz.

Outside its group's window a macro's BIST inputs are held still. ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` (and the ``B_BIST`` enables of the queue) are low, and ``A_BIST_ADDR`` and ``A_BIST_DIN`` keep their last values, which before the window are the reset value, zero. ``A_BIST_EN`` is high on every macro throughout the test, and ``A_BIST_BM`` is tied high. Inside its window a line buffer has ``A_BIST_MEN`` low at addresses 256 to 511, while its write and read enables, address and data run through all 512 addresses as they would for a bank.

Every read is compared with the data that the sequence wrote there. A read taken at count ``n`` that differs sets ``mbist_fail`` at the fourth edge after it, so ``mbist_fail`` is high from count ``n + 5``. A read is judged against the macros of the group that issued it, also when the compare falls after the next group has started, as it does for the last four reads of a group. ``mbist_fail`` stays high until the next core reset, through every later group. ``mbist_done`` rises after the last compare of group 4 and stays high until the next core reset, and ``mbist_fail`` is final by then. With good memories ``mbist_fail`` never rises. ``rst_pix_n`` alone does not affect the test.

The ports and their meaning are the same in both releases, and only the test's length and the order of the macros differ. In BIST mode ``m_seg_tvalid`` stays low and the zero trailer is not sent. ``mbist_en`` may change only while ``rst_core_n`` is low, so entering and leaving BIST mode each take a core reset, and the zero trailer is sent as usual after the one that leaves it. ``s_pix_tready`` falls after the reset that enters BIST mode as after any core reset (Resets), and stays low until the reset that leaves it has been released, at whatever point ``mbist_en`` changes inside those resets. From release 1.4 the beats accepted after ``rst_core_n`` fell on entering stay in the pixel FIFO through the test and reach the core after the reset that leaves BIST mode. Outside BIST mode ``mbist_done`` and ``mbist_fail`` are low.

The release 1.0 netlist tests all 23 macros at once, with the same sequence, data and compare. Every macro takes its accesses at counts 5 to 10,244, and ``mbist_done`` is high from count 10,250.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Outcome
   * - Two lanes want a bank in one cycle
     - The one first in the rotating order gets it, and the other asks again. Steps are granted whole.
   * - A lane and the store of the next half want a bank
     - The store has bank ``5c mod 16`` in walk cycle ``c``, and no walk client gets it. While no half is walked the store has every bank.
   * - A lane and the scanner want a bank
     - The lanes go first unless the anchor queue holds fewer than ``LANES`` anchors.
   * - Two lanes pick the same pixel in one cycle
     - Cannot occur, because their steps of cycle ``p - 3`` had no bank in common. An assertion checks it.
   * - A lane reads a pixel that another lane took but has not marked
     - The pick lists make it a non-candidate.
   * - A lane takes an anchor already taken or listed
     - The anchor is dropped at its anchor step.
   * - Several idle lanes and one anchor
     - The lowest-numbered idle lane takes it.
   * - Anchor queue full
     - The scanner waits. Lanes keep taking anchors.
   * - Segments of several lanes ready at once
     - Order is free within a frame.
   * - A segment and the trailer
     - The trailer comes after every segment of its frame. The walk of a half starts only when every fitter is idle and every earlier segment and trailer is in the output queue, so no segment passes a trailer.
