Scan
----

jaipur_rx is full scan. Every flip-flop is a mux-D scan flop of
sky130_fd_sc_hd and sits in one of eight chains, each running from
scan_in[i] to scan_out[i]. In shift mode the clock mux at each domain root
passes scan_clk to the core_clk, cfg_clk and rx_fclk trees, every flop takes
its scan input, and the chains shift at 25 MHz. The chains are stitched after
global placement by flow/scan.tcl, in an order taken from the placement, and
checked by a shift simulation of the stitched netlist (scripts/scan_flush.py).

Ports
~~~~~

==============  =========  ==========================================================
port            direction  function
==============  =========  ==========================================================
scan_clk        in         shift clock, 40 ns, selected at every clock root in shift
scan_mode       in         static test mode: clock mux select, reset and chip select
                           hold
scan_en         in         scan enable of every scan flop (SCE) and every clock gate
scan_in[7:0]    in         serial input of chain i
scan_out[7:0]   out        serial output of chain i, from its last flop
==============  =========  ==========================================================

The scan ports are on the south edge. Input and output budgets in shift mode
are 40% of the scan period (16 ns).

Modes
~~~~~

=====  =========  =======  ===============================================
mode   scan_mode  scan_en  clocks
=====  =========  =======  ===============================================
func   0          0        core_clk, cfg_clk and rx_fclk at their own roots
shift  1          1        scan_clk at all three roots
=====  =========  =======  ===============================================

In shift mode the design holds the following:

- The three clock_mux cells select scan_clk. scan_mode is static, so the
  select never switches under a running clock.
- reset_sync ORs scan_mode into its output, so core_rst_sync_n, cfg_rst_sync_n
  and rx_rst_sync_n stay inactive while data shifts through the synchronizer
  flops.
- rx_rst_n still clears the rx_fclk reset synchronizer asynchronously, so the
  tester must hold it high. core_rst_n and cfg_rst_n only reach the D inputs of
  their synchronizers and can take any value.
- Every clock gate has SCE on scan_en and passes the clock.
- The SRAM wrappers hold both chip selects of every macro inactive. The macros
  take no part in the shift, and their outputs reach only the D inputs of the
  wrapper registers.

Every asynchronous reset or set pin must be inactive in shift mode, since a
flop that is cleared while the chains move loses the bits passing through it.
An internally generated asynchronous clear therefore needs scan_mode ORed in,
as reset_sync does.

Scan cells
~~~~~~~~~~

Synthesis maps flops only to types with a scan twin, and the floorplan step
replaces each with its twin before the outline is sized, so that the outline
counts the larger cells. At that point SCD is tied to the flop's own Q and SCE
to scan_en. flow/scan.tcl replaces any plain flop that is still left.

=================  ====================
functional cell    scan cell
=================  ====================
dfxtp_N            sdfxtp_N
dfrtp_N            sdfrtp_N
dfrtn_1            sdfrtn_1
dfstp_N            sdfstp_N
=================  ====================

Chains
~~~~~~

flow/scan.tcl runs on the globally placed database (global.odb), before the
placement stage buffers the ports and repairs the design, so that stage
repairs the new nets with the rest. The scan flops are sorted by x and cut
into eight stripes of equal count, and the chains take the stripes in the
order of their scan pins along the south edge. A synchronizer's first stage
is kept together with its second stage throughout, so that the first stage
feeds the second alone and no chain ends on it.

Within a chain the flops are grouped by clock domain, found by tracing each
clock pin back through buffers and clock gates to its clock_mux. The rx_fclk
group comes first and starts with the falling-edge capture flops of
rx_capture, followed by the other domains. Each group is ordered by nearest
neighbour, starting from the scan_in pin for the first group and from the last
flop of the group before for the others. A group opens on an ordinary flop
where it has one, because its scan input comes from another domain (or from
scan_in) and a synchronizer's first stage must see only one foreign signal.
The chain's last flop drives the scan_out port buffer in place of the tie that
the RTL leaves there.

The three domains share scan_clk in shift mode, but through separate trees
whose insertion delays differ. Every change of domain inside a chain therefore
passes through a lockup latch (sky130_fd_sc_hd__dlxtn_1, named
scan_lockup_CHAIN_N) clocked by the leaving flop's clock. The latch is
transparent while that clock is low and holds the last bit of the leaving
domain through the high phase, so the next domain's flop may be clocked up to
half a period later without losing the bit. A lockup latch adds no shift
cycle.

A falling-edge flop at the head of a chain captures scan_in half a cycle after
the rising edge, so a chain that starts with the capture flops shifts in one
cycle fewer than it has flops. Every other chain shifts in as many cycles as it
has flops.

scan_en drives the SCE pin of every scan flop and clock gate, more than 9,000
pins, and the resizer stalls on a net that wide. The script therefore builds
its buffer tree by location: groups of up to 24 pins behind a buf_4, and
groups of up to 12 of those behind a buf_8, until 16 drivers or fewer remain
on the port's net. The buffers are named scan_enable_buffer_LEVEL_N.

The script legalizes the latches and buffers it adds and writes scan.odb,
scan.v and two reports:
reports/scan_chains.rpt (lengths, heads, tails, wire and lockup latches) and
reports/scan_order.txt (every chain member in shift order).

The first placement of the full design gave these chains:

=====  =====  ============  =======  ==========  =========
chain  flops  shift cycles  lockups  domains     wire (um)
=====  =====  ============  =======  ==========  =========
0      1190   1190          1        rx, core    14,995
1      1190   1189          1        rx, core    14,267
2      1189   1189          0        core        16,995
3      1190   1190          1        rx, core    16,233
4      1190   1190          0        core        17,679
5      1190   1190          1        cfg, core   17,626
6      1190   1190          0        core        15,481
7      1190   1190          1        cfg, core   16,705
=====  =====  ============  =======  ==========  =========

Chain 1 starts with the seven falling-edge capture flops. The wire is the
Manhattan distance between consecutive flops, before routing.

Flush test
~~~~~~~~~~

scripts/scan_flush.py takes a netlist and its chain report. It first checks
that every flop in the netlist is a scan flop and that the chains account for
all of them. It then builds scripts/scan_flush_tb.sv with the netlist in
Icarus Verilog, using the PDK's functional cell models with a unit delay of
1 ns in every cell that stores (so that clock-tree buffers of zero delay cannot
race the data) and the SRAM stand-ins in tests/models, which keep no data and
report a chip select seen at a clock edge as an error.

The testbench holds shift mode with the functional clocks stopped and the
resets inactive, and runs scan_clk at 25 MHz. It applies scan_in 10 ns after
each rising edge and samples scan_out 4 ns before the next. Each chain gets
its own pseudo-random pattern of the longest chain's length plus 8 bits, so a
shortened, lengthened or swapped chain cannot pass. A chain passes when its
pattern leaves scan_out exactly after its shift cycles, bit for bit. With
``--cut N`` the script ties the scan input of the middle flop of chain N low
and passes only if that chain then fails.

Known fault
~~~~~~~~~~~

On the first placement of the full design chains 1, 2 and 4 to 7 pass the
flush, and the cut of chain 4 is seen. Chains 0 and 3 fail, because
rx_sample_fifo clears its pointer and synchronizer flops (54 in all) from its
own release flops (write_open and read_open), which shift with the chains.
With those clears held inactive in the netlist all eight chains pass. The fix
is scan_mode ORed into both clears in rx_sample_fifo.
