<!-- ------------------------------------------------------------------------
     record.md : relock time after link errors and link-domain resets
     ------------------------------------------------------------------------ -->

# Relock time after link errors and link-domain resets

## Cause

The testbench now measures every bypass episode in which a branch lost its
samples, from the latest link event on the branch's groups to the first
sample out of bypass, against the bound of the specification (section Links,
Relock Time): D + 167 samples for a receive group, more after OUT outages.
The first runs of the check on the branch tip showed three causes of long
relocks.

1. After a link-domain reset the port reported "not aligned" as soon as it
   went down. The far end's burst answered that edge while the port was
   still in reset, and the port waited 4,096 frames for the next one.
2. The core marked an epoch as echoed only through up_ok, which needs the
   up state for three core clocks after its synchronizer. An up period cut
   short by the next error (cex_credit_tail_loss drops data frames right
   after each echo) left the epoch kept, and the far end, which had echoed
   it, did not resume. The new receive-group probe reported "second up
   period in epoch 2" and the relock took D + 175 samples.
3. A retrain before the echo keeps the epoch, so the far end did not resume
   at the core index and caught up through stale drops.

## Fix

1. Status bit 0 of the group field in idle OUT frames drops only while the
   port hunts with its run request acknowledged (link_rx_group.sv). In
   reset, in the restart hold and without its clock the port reports
   aligned, so the fall and the burst follow the start of the hunt.
2. The link side holds a flag from UP until the port is held, and the core
   sets its echoed flag from it.
3. After every burst the far end sends an idle frame first and, if its
   next index is not ahead of the core index of the first idle OUT frame
   that follows, resumes at that index plus 32. A first version that
   resumed whenever that index was ahead cost 24 samples on every ordinary
   relock (the far end had already resumed on the new epoch during the
   burst), and a version that sent data straight after the burst lost 8
   frames to the port's discard before the echo (tb-kept_epoch failed at
   221 samples against 219).

## Result

The worst relock times over the four branches, from the event to the
first sample out of bypass, are listed below. "Before" is the branch tip
(dd602ac) for tb-reset_txa and tb-r8, and the first run of the check for
the rest, "after" is
`make tb` at commit 9fbab80 and again at ddd4d2b (29 of 29 tests passed, same figures). D is 52, 76, 99 and 121
on branches 0 to 3.

| Test | Event | Before | After | Bound |
|---|---|---|---|---|
| tb-reset_txa | TXA link-domain reset, 20 samples | D + 1,722 | D + 130 | D + 167 |
| tb-reset_txb, tb-reset_rx | link-domain reset, 20 samples | not measured | D + 136 | D + 167 |
| tb-r8 | TXA clock back after 10,000 samples | D + 132 | D + 132 | D + 167 |
| cex_credit_tail_loss | last of 100 dropped data frames | D + 175 (failed) | D + 130 | D + 167 |
| tb-kept_epoch | echo corrupted after a retrain | D + 169 (failed) | D + 153 | D + 167 |
| tb-r3, tb-r6, other cex | single CRC, header and index errors | not measured | D + 128 to D + 136 | D + 167 |
| tb-reset_out | OUT reset, 20 samples | not measured | D + 156 | D + 280 |
| cex_epoch_alias | OUT cut for 3,000 samples with TXA errors | D + 246 | D + 254 | D + 280 |

Lines from the runs after the fix:

    tb: branch 0 relock 182 samples after the TXA link reset end at 1948 (D 52, bound 219)
    tb: branch 0 relock 205 samples after the TXA far-end event at 2607 (D 52, bound 219)
    tb: alignments that moved the epoch 2 1 1, kept it 1 0 0
    tb: branch 0 relock 306 samples after the OUT far-end event at 7000 (D 52, bound 332)

The check was seen to fail on the branch tip's behaviour (cex_credit_tail_loss
at 227 against 222 with the first bound of D + 170, tb-kept_epoch at 221
against 219), and the receive-group probe reported "second up period in
epoch 2" on cex_credit_tail_loss before the echo flag. The first version of
the check also measured from a stall's end that lay after the episode's end
and skipped the real cause (tb-r3 reported 606 samples); events are now kept
as a list and only those before the end of the episode count.

## Not checked

The bound assumes that the far end reacts to an idle OUT frame within 100
ns and that the port aligns within one burst. A burst lost to a further
fault adds 4,096 frames per loss, and no test checks that case against a
bound. A link-domain reset that falls within about three core clocks after
the port reached UP can still leave the core without the echo, because the
flag is cleared with the link side. The protocol model has no time, so the
bound is checked by simulation only.
