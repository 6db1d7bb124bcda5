Interface
=========

The engine takes a descriptor from the queue manager, reads a text block over the fabric, and writes the block's forward Burrows-Wheeler transform and its primary index back over the fabric. It then sends a completion. This section gives everything that is visible at the ports and in the registers. A testbench that drives and observes only these can check the engine completely.

Transform
---------

For a text T of N bytes (1 to 32768), rotation i is the string T[i], T[i+1], ..., T[i+N-1], with positions taken modulo N. The rotations are sorted as unsigned byte strings. Two rotations that are equal over all N bytes (periodic text) are ordered by their index, lower first. Output byte j is T[(i_j - 1) mod N], where i_j is the rotation in sorted position j. The primary index is the sorted position of rotation 0.

The reference model (model/bwt_model.py) computes the same output, the primary index, the number of passes and the scratch contents after every pass.

Ports
-----

Every output is driven from a register. Every input is captured in a register, except the ready inputs (fab_rd_req_ready, fab_wr_ready), each of which drives the load enable of the output registers that it qualifies.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 850 MHz
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - fab_rd_req_valid, fab_rd_req_ready, fab_rd_req_addr
     - out, in, out
     - 1, 1, 40
     - clk
     - read request for one 64-byte line
   * - fab_rd_rsp_valid, fab_rd_rsp_ready, fab_rd_rsp_data
     - in, out, in
     - 1, 1, 256
     - clk
     - read response beats
   * - fab_wr_valid, fab_wr_ready, fab_wr_addr, fab_wr_data, fab_wr_strb
     - out, in, out, out, out
     - 1, 1, 40, 256, 32
     - clk
     - write of one 32-byte beat
   * - desc_valid, desc_data, desc_credit
     - in, in, out
     - 1, 64, 1
     - clk
     - descriptor flits and their credits
   * - cmpl_valid, cmpl_data, cmpl_credit
     - out, out, in
     - 1, 64, 1
     - clk
     - completion flits and their credits
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr
     - in, in, in, in, in, out, out, out
     - 1, 1, 1, 12, 32, 32, 1, 1
     - pclk
     - register access (AMBA APB with wait states and error response)
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - clk, pclk
     - scan shift on eight chains; scan_en is 0 in functional operation

Fabric port
-----------

A transfer on each channel takes place in a cycle in which valid and ready are both high at the rising edge of clk. The fabric port has no write response.

A read request names one 64-byte line (fab_rd_req_addr[5:0] is 0). The router returns each line as two beats on the response channel, low half first, and returns lines in request order. Byte k of a beat is in bits 8k+7 to 8k. The engine may hold any number of reads outstanding, and may hold fab_rd_rsp_ready low.

A write carries one 32-byte beat. fab_wr_addr[4:0] is 0, fab_wr_data byte k goes to address fab_wr_addr + k, and fab_wr_strb[k] enables that byte. A write with no strobe set is never issued.

The engine relies on two properties of the router, which the integration notes state. A read from this port is delivered behind every earlier write of this port to the same 64-byte line. A write that the router has accepted is visible to every port before the queue manager can act on a later completion. The engine issues the first read of a pass only after the last write of the previous pass has been accepted.

Descriptor link
---------------

A descriptor is two 64-bit flits. Each flit is transferred in one cycle with desc_valid high, and each needs one credit. The engine holds up to four flits, so it grants four credits after the core reset, one desc_credit pulse per credit in consecutive cycles. It grants them only once two conditions hold: the core has been out of reset for 16 cycles, and a COMMIT write has taken effect since the core reset (Resets). It returns the credits of a descriptor's two flits, as two pulses, when it starts that descriptor. A flit sent without a credit is a protocol error of the queue manager, and the engine's behaviour after it is undefined.

.. list-table:: Descriptor
   :header-rows: 1

   * - Flit
     - Bits
     - Field
   * - 0
     - 39:0
     - source address, 64-byte aligned
   * - 0
     - 55:40
     - length N in bytes, 1 to 32768
   * - 0
     - 63:56
     - tag, returned in the completion
   * - 1
     - 39:0
     - destination address, 64-byte aligned
   * - 1
     - 63:40
     - ignored

Descriptors are executed one at a time, in the order received. A descriptor is accepted in the cycle in which its second flit is transferred.

A descriptor is checked before it starts. If N is 0 or above 32768, it completes with status 1 and nothing is read or written. Otherwise, if the source or destination address is not 64-byte aligned, or the committed scratch base A or B is not 64-byte aligned, it completes with status 2 and nothing is read or written.

Completion link
---------------

A completion is one 64-bit flit, transferred in one cycle with cmpl_valid high. The queue manager grants each completion credit with a one-cycle pulse on cmpl_credit, and the engine sends a completion only while it holds a credit. The engine's credit count is 0 after the core reset, so the queue manager grants its initial credits after each core reset. The engine counts up to 15 credits.

.. list-table:: Completion
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - primary index (0 when the status is not 0)
   * - 23:16
     - tag of the descriptor
   * - 27:24
     - status: 0 done, 1 length out of range, 2 unaligned address
   * - 31:28
     - number of passes P (0 when the status is not 0)
   * - 63:32
     - cycle count of the block, as LAST_CYCLES (release 1.2; 0 in releases 1.0 and 1.1)

The completion of a block is sent only after every write of the block has been accepted.

From release 1.2 on, bits 63:32 carry the block's cycle count, e - a modulo 2^32, where a is the cycle in which the descriptor is accepted (its second flit is transferred) and e the cycle in which ``cmpl_valid`` is high. Throughput counts cycles the same way. Every descriptor keeps its own acceptance cycle while it waits in the engine's buffer behind a running block, so the waiting time is counted. Every completion carries the count, one with status 1 or 2 too, and a completion that waits for a credit carries the count of the cycle in which ``cmpl_valid`` is high.

LAST_CYCLES takes the same value at the rising edge of ``clk`` that ends the cycle in which ``cmpl_valid`` is high, and keeps it until the next completion or core reset. An APB read returns the value that LAST_CYCLES holds when the core serves the access, which is two or more rising edges of clk after the access's setup phase. A read that starts after a completion therefore returns the field of that completion, or of a later one sent while the access crosses into the core.

Block processing
----------------

The engine first reads the block's ceil(N / 64) source lines into its text store. It then runs P = max(1, ceil(log16 N)) merge passes, so N up to 16 takes one pass, up to 256 two, up to 4096 three, and up to 32768 four.

Pass k for k < P writes N records to a scratch region, record j at address base + 8j, little-endian. A record holds the rotation index in bits 15:0 and the first six bytes of the rotation in bits 63:16, first byte in bits 63:56. Pass k writes scratch A when k is odd and scratch B when k is even, and pass k + 1 reads what pass k wrote. After pass k, the region holds the rotations sorted within consecutive runs of 16^k records, and run m holds rotations m * 16^k to (m + 1) * 16^k - 1 (the last run may be shorter). A region is written only within [base, base + 8N). Whole beats are written where the region's end allows, and the strobes mark exactly the record bytes.

The last pass writes the N output bytes to the destination, byte j at destination + j, with strobes on exactly those bytes. It then writes the trailer line at destination + 64 * ceil(N / 64), as two beats with every strobe set. Bytes 0 and 1 of the trailer hold the primary index, little-endian, byte 2 holds the tag and bytes 3 to 63 are 0.

The order of writes within a block is free. Reads and writes to a scratch region never overlap in time, because each pass reads only the region that the previous pass finished writing. The destination is written only after the load has finished, so the destination may overlap the source. Scratch A, scratch B and the destination must not overlap each other. The engine does not check this.

Throughput
----------

A pass emits one record per cycle while no node resolves a tie. With a fabric that returns the first beat of a line 24 cycles after the request and accepts a write every cycle, a 4 KB block of random text without ties completes within 12,900 cycles. The count runs from the cycle in which the descriptor is accepted to the cycle in which cmpl_valid is high.

A single leaf that must supply a long stretch of records alone refills at about 0.89 records per cycle with that fabric (32 records per leaf, lines of 8 records, a 24-cycle latency plus the two-beat transfer and the buffer write). Text whose sorted order takes long stretches from one run, such as text sorted in segments, therefore runs slower than one record per cycle. This is a known limit, not a fault.

Each tie adds one text fetch per 8 compared bytes. The refetch latency of a tie is the number of clock edges from the node's tie request to the compare result of its first 8-byte step. It is at most 6 for every bank when no other request competes, and the pipeline (Specification, Tie refetch pipeline) makes it exactly 5 for every bank. In a block of 6 bytes or fewer the key already covers the whole rotation, so a tie there is decided by index without a fetch and is not a refetch. The engine measures it in hardware and reports it per bank in the REFETCH registers, so that a testbench reads it from the APB port.

Registers
---------

The registers are in the core clock domain. The APB bus interface carries each access across to the core by a handshake, and holds apb_pready low until the core has completed it. Accesses are 32 bits wide and word aligned. An access to an address not in the table ends with apb_pslverr high and read data 0. A write to a read-only register is ignored and ends without apb_pslverr. A read of a write-only register returns 0 without apb_pslverr.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x42575401
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - Bit 0 busy, from taking a descriptor until its completion is sent. Bit 1 configured (a COMMIT write has taken effect since the core reset). Bits 7:4 the pass in progress, 1 to P, until its last write is accepted, otherwise 0. Bits 15:8 completions sent, of any status (wraps).
   * - 0x008
     - LAST
     - RO
     - 0
     - last completion: bits 15:0 primary index, bits 23:16 tag, bits 27:24 status, bits 31:28 passes
   * - 0x00C
     - LAST_CYCLES
     - RO
     - 0
     - cycle count of the last completion, equal to its bits 63:32 (Completion link)
   * - 0x010
     - SCRATCH_A_LO
     - RW
     - 0
     - staged scratch base A, address bits 31:0
   * - 0x014
     - SCRATCH_A_HI
     - RW
     - 0
     - staged scratch base A, bits 7:0 hold address bits 39:32
   * - 0x018
     - SCRATCH_B_LO
     - RW
     - 0
     - staged scratch base B, address bits 31:0
   * - 0x01C
     - SCRATCH_B_HI
     - RW
     - 0
     - staged scratch base B, bits 7:0 hold address bits 39:32
   * - 0x020
     - COMMIT
     - WO
     -
     - writing 1 to bit 0 copies the staged bases to the committed bases and sets STATUS bit 1
   * - 0x024
     - ACTIVE_A_LO
     - RO
     - 0
     - committed scratch base A, bits 31:0
   * - 0x028
     - ACTIVE_A_HI
     - RO
     - 0
     - committed scratch base A, bits 39:32
   * - 0x02C
     - ACTIVE_B_LO
     - RO
     - 0
     - committed scratch base B, bits 31:0
   * - 0x030
     - ACTIVE_B_HI
     - RO
     - 0
     - committed scratch base B, bits 39:32
   * - 0x040
     - REFETCH_CLEAR
     - WO
     -
     - writing 1 to bit 0 clears every REFETCH register
   * - 0x100 + 4b
     - REFETCH[b]
     - RO
     - 0
     - bank b = 0 to 15: bit 31 set once a tie's first step has started in bank b without waiting, bits 3:0 the largest refetch latency of such steps since the last clear

Unused register bits read 0. Each block copies the committed bases when it starts, so a commit while a block runs takes effect from the next block. The first step of a tie starts in the bank that holds byte (i + 6) mod N of the rotation on the node's first input, the one fed by the lower-numbered leaves, where i is that rotation's index. A step waits when its request is not granted in the cycle after the tie request, because another requester holds a bank or another tie of the same level goes first. A step whose two rotations need two rows of one bank is split into two requests, and counts as waiting too.

Resets
------

rst_n resets the core domain: every register above, the descriptor buffer, the credit counts and any running block. presetn resets only the APB bus interface. Each reset input passes a synchronizer that asserts at once and releases on the second rising edge of its clock after the input rises, followed by two more stages, so that the registers enter reset at a clock edge: they take their reset values at the third or fourth rising edge after the input falls, and run normally from the fifth rising edge after the input rises. For a reset input that changes between two edges, the core leaves reset at the fourth rising edge of clk after rst_n rises, and the APB bus interface at the fourth rising edge of pclk after presetn rises. rst_n must stay low across at least four rising edges of clk.

After a core reset, the engine grants its four descriptor credits only once both conditions hold: 16 cycles have passed since the core left reset, so that the first credit is transferred no earlier than the 22nd rising edge of clk after rst_n rises; and a COMMIT write has taken effect since the reset, which STATUS bit 1 shows. The credits are transferred at four consecutive edges. The first is transferred at the 22nd edge if the COMMIT has taken effect by then, and otherwise before the COMMIT write's access ends. Until the commit, the engine takes no descriptor. The reset clears the staged bases too, so the APB side writes them again before the COMMIT, and a write to them that was served before the reset does not count. The engine's completion credit count is 0 after the reset, and it counts the completion credits transferred from the fifth rising edge of clk after rst_n rises. A block that was running is lost without a completion.

rst_n is also the reset of the router's endpoint of the fabric port and of the queue manager's endpoints of both credit links. The integration notes state what each endpoint must do after the reset: the router's endpoint drops the responses of reads accepted before the reset and takes no new request until every earlier read and write has finished; the queue manager's endpoints leave reset by the twelfth rising edge of clk after rst_n rises and send their first completion credit no earlier than 16 cycles after their own release.

presetn does not disturb the registers or a running block. An access cut off by presetn may or may not have taken effect. An access whose setup phase is at the second rising edge of pclk after presetn rises, or later, is served normally, except as the next paragraph states for a core reset. An access whose setup phase is at the second, third or fourth edge waits until the APB bus interface has left reset. If the core has been in reset at any time after the second rising edge of pclk before presetn rises, such an access either is served normally or ends with apb_pslverr high and read data 0 and has no effect, even where it does not meet the core reset.

No port accepts a transfer while the logic behind it is in reset. fab_rd_rsp_ready, desc_credit and apb_pready are low from the moment their domain's reset input falls until the registers behind them leave reset, so no transfer completes at the first edge of a reset. An APB access meets a core reset when rst_n falls, or the core is in reset, between its setup phase and its end. Such an access ends with apb_pslverr high and read data 0 within 5 wait states, or within 7 where its setup phase is at the second, third or fourth rising edge of pclk after presetn rises, and has no effect, unless the core served it before its registers entered reset: it then ends as served, and the reset clears what a write changed. A COMMIT that meets a core reset therefore never sets STATUS bit 1 after it. An access whose setup phase is at the fifth rising edge of pclk after the core leaves reset, or later, is served normally, apart from the case of the paragraph before.

Scan
----

With scan_en high, both clocks run at 10 ns from one test clock, and the eight scan chains shift from scan_in[k] to scan_out[k]. A lockup latch joins the APB domain's registers to the core domain's within their chain. The two clearing stages of each reset synchronizer are not scanned. The flops of the scan cells hold their inverted data, so a chain may invert the shifted data. scan_out is 0 in the RTL, and the chains are stitched after placement.
