const
  SESSIONS: 2;
  TOKENS: 2;
  NONCES: 4;
  RX_DEPTH: 3;
  TX_DEPTH: 2;
  QUEUE_DEPTH: 2;
  PREFETCH: 2;
  LIST_LENGTH: 7;

  -- list 0 uses both buffers, list 1 reuses buffer 0 behind a partial fence,
  -- list 2 runs three top-1 jobs on masks 0x1, 0x3 and 0x1, then a fence on 0x2,
  -- list 3 shares one batch between masks 0x3 and 0x1 with the last use on 0x1
  -- and refills the buffer for a second job on 0x3
  LIST: 0;

  -- merge entries for top-1 jobs in flight
  ENTRIES: 2;

  -- 1: the host may give up in a running list and the bridge clock may stop,
  -- 2: the transmit timeout may also fire, 3: the host may also restart inside
  -- a batch frame, 0: nothing outside the card can end a hung list
  LINK_FAULTS: 3;

  -- 0: leaves the stopped clock or the transmit timeout out of LINK_FAULTS
  CLOCK_STOPS: 1;
  TX_TIMEOUT: 1;

  -- 1: the usb domain can be reset alone (list 2 only, because lists 0 and 1
  -- expect every result frame at the host)
  USB_RESET: 1;

  -- 1: a handover open when abort rises is discarded to its last word,
  -- 0: the table is cleared at the rising edge and the handover goes on
  OPEN_HANDOVER_DISCARDED: 1;

  -- 1: the merge takes handovers while the output drops, 0: it discards them
  HANDOVERS_WHILE_DROPPING: 1;

  -- 1: a TOP1 frame that started before an abort frees no entry at its end
  ABORT_VOIDS_TOP1_FREE: 1;

  -- words between a channel and the merge. one is fewer than a handover, as the
  -- RTL's two-entry stage is against nine words, and two can hold a whole one.
  PIPE_DEPTH: 1;

  -- 1: ACTWAIT waits for a last-use release, 0: it halts on the old batch
  ACTWAIT_WAITS_FOR_RELEASE: 1;

  -- 1: a release waits for every channel that a MATVEC since the fill used,
  -- 0: only for the channels of the last-use job's mask
  GATHERED_RELEASE: 1;

  -- 1: a restarted host stays silent until the card is at a frame boundary
  HOST_WAITS_AFTER_RESTART: 1;

  -- 1: a host times out only with nothing left to read
  HOST_TIMEOUT_DRAINS: 1;

  -- 1: SESSION carries a nonce that SESSION_ACK echoes
  SESSION_NONCE: 1;

type
  Session: 0..SESSIONS-1;
  Token: 0..TOKENS-1;
  Nonce: 0..NONCES-1;
  BufferId: 0..1;
  Channel: 0..1;
  BatchSeq: 0..1;
  DescIndex: 0..LIST_LENGTH-1;
  ListPosition: 0..LIST_LENGTH;
  BatchIndex: 0..1;
  Entry: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;

  Opcode: enum { MATVEC, FENCE, ACTWAIT, NOTIFY, END_LIST };
  Code: enum { CRC_MISMATCH, BAD_ACT_REF, LINK_LOST, SESSION_ABORT, FRAME_CUT, BATCH_BUSY };
  SeqState: enum { SEQ_IDLE, SEQ_RUNNING, SEQ_DONE, SEQ_HALTED };
  BufferState: enum { EMPTY, FILLING, FULL };

  RxKind: enum { RX_SESSION, RX_START, RX_STATUS, RX_BATCH_HEADER, RX_BATCH_PAYLOAD };
  RxFrame: record
    kind: RxKind;
    session: Session;
    buffer: BufferId;
    sequence: BatchSeq;
    token: Token;
    nonce: Nonce;
  end;

  TxKind: enum { TX_SESSION_ACK, TX_REG_DATA, TX_RESULT, TX_NOTIFY, TX_ERROR, TX_BATCH_ACK, TX_BUFFER_FREE,
                 TX_TOP1 };
  TxFrame: record
    kind: TxKind;
    session: Session;
    channel: Channel;
    desc: DescIndex;
    token: Token;
    crc_ok: boolean;
    buffer: BufferId;
    code: Code;
    state: SeqState;
    nonce: Nonce;
    channels: array [Channel] of boolean;
  end;

  Job: record
    desc: DescIndex;
    computed: boolean;
    token: Token;
    entry: Entry;
  end;

  ChannelState: record
    jobs: array [0..QUEUE_DEPTH-1] of Job;
    count: 0..QUEUE_DEPTH;
    failed: boolean;
    abort_done: boolean;
    handing: boolean;
  end;

  -- a handover is a head word with the entry and a last word with the pair.
  -- the pair is abstracted to the job and the batch token it was computed from,
  -- and stale marks a word of a job that an abort dropped.
  HandoverWord: record
    last: boolean;
    entry: Entry;
    desc: DescIndex;
    token: Token;
    stale: boolean;
  end;

  -- the argmax join is order-free, so an entry keeps the set of channels whose
  -- pairs it holds in place of the best pair
  MergeEntry: record
    used: boolean;
    desc: DescIndex;
    handed: array [Channel] of boolean;
    token: Token;
  end;

  FetchWord: record
    desc: DescIndex;
    stale: boolean;
  end;

  HostState: enum { HOST_SILENT, HOST_WAIT_ACK, HOST_OPEN };
  HostBuffer: enum { HOST_EMPTY, HOST_SENT };
  HostRun: enum { RUN_IDLE, RUN_ACTIVE, RUN_HALTED };

var
  -- bridge
  rx: array [0..RX_DEPTH-1] of RxFrame;
  rx_count: 0..RX_DEPTH;
  tx: array [0..TX_DEPTH-1] of TxFrame;
  tx_count: 0..TX_DEPTH;
  clock_lost: boolean;
  tx_lost: boolean;

  -- host_dispatch
  session_open: boolean;
  open_session: Session;
  session_wait: boolean;
  pending_session: Session;
  pending_nonce: Nonce;
  in_frame: boolean;
  frame_writes: boolean;
  frame_buffer: BufferId;
  frame_sequence: BatchSeq;
  buffer_state: array [BufferId] of BufferState;
  buffer_sequence: array [BufferId] of BatchSeq;
  buffer_token: array [BufferId] of Token;
  free_frame: array [BufferId] of boolean;

  -- desc_seq
  seq_state: SeqState;
  seq_code: Code;
  aborting: boolean;
  abort_cause: Code;
  session_abort_request: boolean;
  link_abort_request: boolean;
  fetch_position: ListPosition;
  aux: array [0..PREFETCH-1] of FetchWord;
  aux_count: 0..PREFETCH;
  drop_count: 0..PREFETCH;
  prefetch: array [0..PREFETCH-1] of DescIndex;
  prefetch_count: 0..PREFETCH;
  release_count: array [BufferId] of 0..2;
  release_pending: array [BufferId] of boolean;

  -- sequencer entry allocation
  alloc_count: EntryCount;
  alloc_pointer: Entry;

  -- channels and their result pipe stages
  channel: array [Channel] of ChannelState;
  pipe: array [Channel] of array [0..PIPE_DEPTH-1] of HandoverWord;
  pipe_count: array [Channel] of 0..PIPE_DEPTH;

  -- result merge
  usb_reset: boolean;
  table: array [Entry] of MergeEntry;
  send_pointer: Entry;
  taking: boolean;
  taking_channel: Channel;
  taking_entry: Entry;
  taking_discard: boolean;
  top1_open: boolean;
  top1_counts: boolean;
  top1_frame: TxFrame;
  top1_done: array [DescIndex] of boolean;
  top1_dropped: array [DescIndex] of boolean;

  -- host
  host_state: HostState;
  host_session: Session;
  host_nonce: Nonce;
  host_buffer: array [BufferId] of HostBuffer;
  host_token: array [BufferId] of Token;
  host_next: BatchIndex;
  host_run: HostRun;
  host_seen: array [DescIndex] of array [Channel] of boolean;
  host_top1: array [DescIndex] of boolean;
  host_notified: boolean;
  host_polling: boolean;
  list_done: boolean;

-- descriptor lists

function DescOp(index: DescIndex): Opcode;
begin
  if LIST = 0 then
    switch index
      case 0: return ACTWAIT;
      case 1: return MATVEC;
      case 2: return ACTWAIT;
      case 3: return MATVEC;
      case 4: return NOTIFY;
      else return END_LIST;
    end;
  elsif LIST = 1 then
    switch index
      case 0: return ACTWAIT;
      case 1: return MATVEC;
      case 2: return FENCE;
      case 3: return ACTWAIT;
      case 4: return MATVEC;
      case 5: return NOTIFY;
      else return END_LIST;
    end;
  elsif LIST = 2 then
    switch index
      case 0: return ACTWAIT;
      case 1: return MATVEC;
      case 2: return MATVEC;
      case 3: return MATVEC;
      case 4: return FENCE;
      case 5: return NOTIFY;
      else return END_LIST;
    end;
  else
    switch index
      case 0: return ACTWAIT;
      case 1: return MATVEC;
      case 2: return MATVEC;
      case 3: return ACTWAIT;
      case 4: return MATVEC;
      case 5: return NOTIFY;
      else return END_LIST;
    end;
  end;
end;

function ListLength(): ListPosition;
begin
  if LIST = 0 then return 6; else return 7; end;
end;

function DescTop1(index: DescIndex): boolean;
begin
  return LIST = 2 & DescOp(index) = MATVEC;
end;

function DescBuffer(index: DescIndex): BufferId;
begin
  if LIST = 0 & index >= 2 then return 1; else return 0; end;
end;

function DescSequence(index: DescIndex): BatchSeq;
begin
  if LIST = 0 then
    if index >= 2 then return 1; else return 0; end;
  elsif LIST = 1 | LIST = 3 then
    if index >= 3 then return 1; else return 0; end;
  else
    return 0;
  end;
end;

function DescMask(index: DescIndex; c: Channel): boolean;
begin
  if LIST = 0 then
    return index != 3 | c = 0;
  elsif LIST = 1 then
    switch index
      case 2: return c = 0;
      case 4: return c = 1;
      else return true;
    end;
  elsif LIST = 3 then
    return index != 2 | c = 0;
  else
    switch index
      case 1: return c = 0;
      case 3: return c = 0;
      case 4: return c = 1;
      else return true;
    end;
  end;
end;

-- the MATVEC of list 2 share one batch and none releases it, because no
-- single one covers every channel that reads it
function DescLastUse(index: DescIndex): boolean;
begin
  return DescOp(index) = MATVEC & LIST != 2 & (LIST != 3 | index != 1);
end;

function BatchBuffer(index: BatchIndex): BufferId;
begin
  if LIST = 0 & index = 1 then return 1; else return 0; end;
end;

function BatchSequence(index: BatchIndex): BatchSeq;
begin
  return index;
end;

-- bridge procedures

-- words that the host writes during a usb domain reset wait in the bridge
function RxRoom(words: 0..2): boolean;
begin
  return !clock_lost & !usb_reset & rx_count + words <= RX_DEPTH;
end;

-- a frame is dropped while the link is lost or the usb domain is in reset, and
-- the writer never stalls then. otherwise an open TOP1 frame holds the transmitter.
function TxRoom(): boolean;
begin
  return clock_lost | tx_lost | usb_reset | (tx_count < TX_DEPTH & !top1_open);
end;

function Dropping(): boolean;
begin
  return clock_lost | tx_lost | usb_reset | !session_open;
end;

procedure PushRx(kind: RxKind; buffer: BufferId; sequence: BatchSeq; token: Token);
var frame: RxFrame;
begin
  undefine frame;
  frame.kind := kind;
  if kind = RX_SESSION then
    frame.session := host_session;
    frame.nonce := host_nonce;
  elsif kind != RX_BATCH_PAYLOAD then
    frame.session := host_session;
  end;
  if kind = RX_BATCH_HEADER then
    frame.buffer := buffer;
    frame.sequence := sequence;
  end;
  if kind = RX_BATCH_PAYLOAD then
    frame.token := token;
  end;
  rx[rx_count] := frame;
  rx_count := rx_count + 1;
end;

procedure PopRx();
begin
  for i := 0 to RX_DEPTH - 2 do
    if i + 1 < rx_count then
      rx[i] := rx[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx[rx_count];
end;

-- card frames carry the open session, and none leaves without one
procedure PushTx(frame: TxFrame);
begin
  if !Dropping() then
    assert tx_count < TX_DEPTH "transmit overflow";
    assert !top1_open "a frame inside a TOP1 frame";
    tx[tx_count] := frame;
    tx[tx_count].session := open_session;
    tx_count := tx_count + 1;
  end;
end;

procedure PopTx();
begin
  for i := 0 to TX_DEPTH - 2 do
    if i + 1 < tx_count then
      tx[i] := tx[i + 1];
    end;
  end;
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

procedure SendError(code: Code);
var frame: TxFrame;
begin
  if session_open then
    undefine frame;
    frame.kind := TX_ERROR;
    frame.code := code;
    PushTx(frame);
  end;
end;

-- host procedures

procedure HostForget();
begin
  for b: BufferId do
    host_buffer[b] := HOST_EMPTY;
  end;
  host_next := 0;
  host_run := RUN_IDLE;
  for d: DescIndex do
    for c: Channel do
      host_seen[d][c] := false;
    end;
    host_top1[d] := false;
  end;
  host_notified := false;
  host_polling := false;
  list_done := false;
end;

procedure HostNewSession();
begin
  HostForget();
  host_session := (host_session + 1) % SESSIONS;
  host_nonce := (host_nonce + 1) % NONCES;
end;

procedure HostSendSession();
begin
  PushRx(RX_SESSION, 0, 0, 0);
  host_state := HOST_WAIT_ACK;
end;

function EarlierResultsSeen(position: DescIndex; c: Channel): boolean;
begin
  for d: DescIndex do
    if d < position & DescOp(d) = MATVEC & !DescTop1(d) & DescMask(d, c) & !host_seen[d][c] then
      return false;
    end;
  end;
  return true;
end;

-- a TOP1 frame that the card dropped at its output counts as seen
function EarlierTop1Seen(position: ListPosition): boolean;
begin
  for d: DescIndex do
    if d < position & DescTop1(d) & !host_top1[d] & !top1_dropped[d] then
      return false;
    end;
  end;
  return true;
end;

function AllResultsSeen(position: ListPosition): boolean;
begin
  for d: DescIndex do
    for c: Channel do
      if d < position & DescOp(d) = MATVEC & !DescTop1(d) & DescMask(d, c) & !host_seen[d][c] then
        return false;
      end;
    end;
  end;
  return EarlierTop1Seen(position);
end;

procedure HostReceive(frame: TxFrame);
var buffer: BufferId;
begin
  if host_state = HOST_WAIT_ACK then
    if frame.kind = TX_SESSION_ACK & frame.session = host_session
       & (SESSION_NONCE = 0 | frame.nonce = host_nonce) then
      assert frame.nonce = host_nonce "an old SESSION_ACK opened the session";
      host_state := HOST_OPEN;
    end;
  elsif host_state = HOST_OPEN & frame.session = host_session then
    switch frame.kind
      case TX_SESSION_ACK:
        -- an answer to a SESSION frame that the host gave up on
        assert SESSION_NONCE = 1 & frame.nonce != host_nonce "second SESSION_ACK in one session";

      case TX_RESULT:
        assert host_run = RUN_ACTIVE "result outside a run";
        assert DescOp(frame.desc) = MATVEC & DescMask(frame.desc, frame.channel) "result of no job";
        assert !host_seen[frame.desc][frame.channel] "result repeated";
        assert EarlierResultsSeen(frame.desc, frame.channel) "result out of tile order";
        assert frame.crc_ok "result released before its CRC";
        buffer := DescBuffer(frame.desc);
        assert host_buffer[buffer] = HOST_SENT & frame.token = host_token[buffer]
          "result computed from another batch";
        host_seen[frame.desc][frame.channel] := true;

      case TX_TOP1:
        assert host_run = RUN_ACTIVE "TOP1 outside a run";
        assert DescTop1(frame.desc) "TOP1 of no top-1 job";
        assert !host_top1[frame.desc] "TOP1 repeated";
        assert EarlierTop1Seen(frame.desc) "TOP1 out of job order";
        for c: Channel do
          assert frame.channels[c] = DescMask(frame.desc, c)
            "TOP1 is not the join of its job's channels";
        end;
        assert frame.token = host_token[DescBuffer(frame.desc)] "TOP1 computed from another batch";
        host_top1[frame.desc] := true;

      case TX_NOTIFY:
        assert host_run = RUN_ACTIVE "NOTIFY outside a run";
        for d: DescIndex do
          if DescOp(d) = NOTIFY then
            assert AllResultsSeen(d) "NOTIFY ahead of a result";
          end;
        end;
        host_notified := true;

      case TX_REG_DATA:
        host_polling := false;
        if host_run = RUN_ACTIVE then
          if frame.state = SEQ_DONE then
            assert host_notified & AllResultsSeen(ListLength()) "done with results missing";
            host_run := RUN_IDLE;
            list_done := true;
          elsif frame.state = SEQ_HALTED then
            host_run := RUN_HALTED;
          end;
        end;

      case TX_ERROR:
        assert frame.code = CRC_MISMATCH "unexpected error code";
        host_run := RUN_HALTED;

      case TX_BATCH_ACK:
        assert host_buffer[frame.buffer] = HOST_SENT "BATCH_ACK for an empty buffer";

      case TX_BUFFER_FREE:
        assert host_buffer[frame.buffer] = HOST_SENT "BUFFER_FREE for an empty buffer";
        host_buffer[frame.buffer] := HOST_EMPTY;
    end;
  end;
end;

-- card procedures

function ChannelIdle(c: Channel): boolean;
begin
  return channel[c].count = 0 & !channel[c].failed;
end;

function MaskIdle(index: DescIndex): boolean;
begin
  for c: Channel do
    if DescMask(index, c) & !ChannelIdle(c) then
      return false;
    end;
  end;
  return true;
end;

-- an entry in flight whose mask meets the descriptor's
function Top1InFlight(index: DescIndex): boolean;
begin
  for e: Entry do
    if table[e].used then
      for c: Channel do
        if DescMask(index, c) & DescMask(table[e].desc, c) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure CheckTop1Passed(index: DescIndex);
begin
  for d: DescIndex do
    if d < index & DescTop1(d) then
      for c: Channel do
        if DescMask(index, c) & DescMask(d, c) then
          assert top1_done[d] "a fence passed a TOP1 frame still in flight";
        end;
      end;
    end;
  end;
end;

procedure ClearEntry(e: Entry);
begin
  table[e].used := false;
  undefine table[e].desc;
  for c: Channel do
    table[e].handed[c] := false;
  end;
  undefine table[e].token;
end;

-- abort rising: the sequencer drops its allocation and the merge clears its
-- table, which stays clear while abort is high because every handover word
-- taken then is discarded
procedure AbortTop1();
begin
  alloc_count := 0;
  alloc_pointer := 0;
  for e: Entry do
    ClearEntry(e);
  end;
  send_pointer := 0;
  if taking & OPEN_HANDOVER_DISCARDED = 1 then
    taking_discard := true;
  end;
  if top1_open & ABORT_VOIDS_TOP1_FREE = 1 then
    top1_counts := false;
  end;
  for c: Channel do
    for i := 0 to PIPE_DEPTH - 1 do
      if i < pipe_count[c] & pipe[c][i].last then
        pipe[c][i].stale := true;
      end;
    end;
  end;
end;

procedure PopPrefetch();
begin
  for i := 0 to PREFETCH - 2 do
    if i + 1 < prefetch_count then
      prefetch[i] := prefetch[i + 1];
    end;
  end;
  prefetch_count := prefetch_count - 1;
  undefine prefetch[prefetch_count];
end;

procedure FlushFetch();
begin
  for i := 0 to PREFETCH - 1 do
    if i < aux_count then
      aux[i].stale := true;
    end;
  end;
  drop_count := aux_count;
  undefine prefetch;
  prefetch_count := 0;
end;

procedure StartAbort(cause: Code);
begin
  aborting := true;
  abort_cause := cause;
  FlushFetch();
  AbortTop1();
end;

procedure EmptyBuffers();
begin
  for b: BufferId do
    buffer_state[b] := EMPTY;
    undefine buffer_sequence[b];
    undefine buffer_token[b];
    release_pending[b] := false;
    release_count[b] := 0;
    free_frame[b] := false;
  end;
  frame_writes := false;
  undefine frame_buffer;
  undefine frame_sequence;
end;

-- a batch that is being written is cut and leaves its buffer empty
procedure LoseLink(clock_stopped: boolean);
begin
  link_abort_request := true;
  if clock_stopped then
    in_frame := false;
  end;
  if frame_writes then
    buffer_state[frame_buffer] := EMPTY;
  end;
  frame_writes := false;
  undefine frame_buffer;
  undefine frame_sequence;
end;

startstate "power up"
begin
  undefine rx;
  rx_count := 0;
  undefine tx;
  tx_count := 0;
  clock_lost := false;
  tx_lost := false;

  session_open := false;
  undefine open_session;
  session_wait := false;
  undefine pending_session;
  undefine pending_nonce;
  in_frame := false;
  frame_writes := false;
  undefine frame_buffer;
  undefine frame_sequence;
  for b: BufferId do
    buffer_state[b] := EMPTY;
    undefine buffer_sequence[b];
    undefine buffer_token[b];
    release_count[b] := 0;
    release_pending[b] := false;
    free_frame[b] := false;
  end;

  seq_state := SEQ_IDLE;
  undefine seq_code;
  aborting := false;
  undefine abort_cause;
  session_abort_request := false;
  link_abort_request := false;
  fetch_position := 0;
  undefine aux;
  aux_count := 0;
  drop_count := 0;
  undefine prefetch;
  prefetch_count := 0;

  alloc_count := 0;
  alloc_pointer := 0;
  for c: Channel do
    undefine channel[c].jobs;
    channel[c].count := 0;
    channel[c].failed := false;
    channel[c].abort_done := false;
    channel[c].handing := false;
    undefine pipe[c];
    pipe_count[c] := 0;
  end;

  usb_reset := false;
  for e: Entry do
    ClearEntry(e);
  end;
  send_pointer := 0;
  taking := false;
  undefine taking_channel;
  undefine taking_entry;
  undefine taking_discard;
  top1_open := false;
  undefine top1_counts;
  undefine top1_frame;
  for d: DescIndex do
    top1_done[d] := false;
    top1_dropped[d] := false;
  end;

  host_state := HOST_SILENT;
  host_session := 0;
  host_nonce := 0;
  for b: BufferId do
    host_token[b] := 0;
  end;
  HostForget();
end;

-- host

rule "host opens a session"
  host_state = HOST_SILENT & RxRoom(1)
  & (HOST_WAITS_AFTER_RESTART = 0 | (rx_count = 0 & !in_frame))
==>
begin
  HostSendSession();
end;

-- a host times out only after the card has taken its frames
rule "host gives up and opens a new session"
  host_state != HOST_SILENT & rx_count = 0 & !clock_lost
  & (HOST_TIMEOUT_DRAINS = 0 | tx_count = 0)
  & (LINK_FAULTS >= 1 | host_run != RUN_ACTIVE)
==>
begin
  HostNewSession();
  HostSendSession();
end;

rule "host restarts inside a batch frame"
  LINK_FAULTS = 3 & host_state = HOST_OPEN & RxRoom(1)
==>
begin
  PushRx(RX_BATCH_HEADER, BatchBuffer(host_next), BatchSequence(host_next), 0);
  HostNewSession();
  host_state := HOST_SILENT;
end;

rule "host sends a batch"
  host_state = HOST_OPEN & host_run != RUN_HALTED
  & host_buffer[BatchBuffer(host_next)] = HOST_EMPTY & RxRoom(2)
  & (LIST != 2 | host_next = 0)
==>
var buffer: BufferId;
begin
  buffer := BatchBuffer(host_next);
  host_token[buffer] := (host_token[buffer] + 1) % TOKENS;
  PushRx(RX_BATCH_HEADER, buffer, BatchSequence(host_next), 0);
  PushRx(RX_BATCH_PAYLOAD, 0, 0, host_token[buffer]);
  host_buffer[buffer] := HOST_SENT;
  host_next := (host_next + 1) % 2;
end;

-- list 2 has one batch per session, so the host runs it once per session
rule "host starts the list"
  host_state = HOST_OPEN & host_run = RUN_IDLE & RxRoom(1)
  & (LIST != 2 | !list_done)
==>
begin
  PushRx(RX_START, 0, 0, 0);
  host_run := RUN_ACTIVE;
  for d: DescIndex do
    for c: Channel do
      host_seen[d][c] := false;
    end;
  end;
  host_notified := false;
  list_done := false;
end;

rule "host reads the status"
  host_state = HOST_OPEN & host_run = RUN_ACTIVE & host_notified & !host_polling & RxRoom(1)
==>
begin
  PushRx(RX_STATUS, 0, 0, 0);
  host_polling := true;
end;

rule "host reads a frame"
  tx_count > 0 & !clock_lost
==>
var frame: TxFrame;
begin
  frame := tx[0];
  PopTx();
  HostReceive(frame);
end;

-- bridge

rule "bridge clock stops"
  LINK_FAULTS >= 1 & CLOCK_STOPS = 1 & !clock_lost
==>
begin
  clock_lost := true;
  undefine rx;
  rx_count := 0;
  undefine tx;
  tx_count := 0;
  session_open := false;
  undefine open_session;
  session_wait := false;
  undefine pending_session;
  undefine pending_nonce;
  LoseLink(true);
  if host_state != HOST_SILENT then
    HostNewSession();
    host_state := HOST_SILENT;
  end;
end;

rule "bridge clock returns"
  clock_lost
==>
begin
  clock_lost := false;
end;

rule "transmit back-pressure timeout"
  LINK_FAULTS >= 2 & TX_TIMEOUT = 1 & !clock_lost & !tx_lost & tx_count = TX_DEPTH
==>
begin
  tx_lost := true;
  LoseLink(false);
end;

-- a reset of the bus domain alone holds the usb domain in reset and loses the
-- frames in the transmit FIFO. the session stays open and no abort follows.
rule "usb domain enters reset"
  LIST = 2 & USB_RESET = 1 & !usb_reset & !clock_lost
==>
begin
  for i := 0 to TX_DEPTH - 1 do
    if i < tx_count & tx[i].kind = TX_TOP1 then
      top1_dropped[tx[i].desc] := true;
    end;
  end;
  undefine tx;
  tx_count := 0;
  usb_reset := true;
end;

rule "usb domain leaves reset"
  usb_reset
==>
begin
  usb_reset := false;
end;

-- host_dispatch

rule "dispatcher takes a frame"
  !clock_lost & !usb_reset & rx_count > 0 & !session_wait & TxRoom()
==>
var frame: RxFrame;
var answer: TxFrame;
begin
  frame := rx[0];
  PopRx();
  undefine answer;

  if in_frame then
    -- whatever arrives is payload until the frame is complete or cut
    assert frame.kind = RX_BATCH_PAYLOAD "a frame was read as payload of another";
    if frame.kind = RX_BATCH_PAYLOAD then
      in_frame := false;
      if frame_writes then
        buffer_state[frame_buffer] := FULL;
        buffer_sequence[frame_buffer] := frame_sequence;
        buffer_token[frame_buffer] := frame.token;
        answer.kind := TX_BATCH_ACK;
        answer.buffer := frame_buffer;
        PushTx(answer);
        frame_writes := false;
        undefine frame_buffer;
        undefine frame_sequence;
      end;
    end;

  elsif frame.kind = RX_SESSION then
    session_abort_request := true;
    session_wait := true;
    pending_session := frame.session;
    pending_nonce := frame.nonce;

  elsif frame.kind = RX_BATCH_PAYLOAD then
    -- orphan payload, the receiver hunts for the next sync word

  elsif !session_open | tx_lost | frame.session != open_session then
    if frame.kind = RX_BATCH_HEADER then
      in_frame := true;
    end;

  else
    switch frame.kind
      case RX_START:
        if seq_state != SEQ_RUNNING & !aborting then
          seq_state := SEQ_RUNNING;
          undefine seq_code;
          fetch_position := 0;
          for d: DescIndex do
            top1_done[d] := false;
            top1_dropped[d] := false;
          end;
        end;

      case RX_STATUS:
        answer.kind := TX_REG_DATA;
        answer.state := seq_state;
        PushTx(answer);

      case RX_BATCH_HEADER:
        in_frame := true;
        if buffer_state[frame.buffer] = EMPTY then
          for c: Channel do
            for i := 0 to QUEUE_DEPTH - 1 do
              if i < channel[c].count then
                assert channel[c].jobs[i].computed
                     | DescBuffer(channel[c].jobs[i].desc) != frame.buffer
                  "batch written into a buffer that a queued MATVEC reads";
              end;
            end;
          end;
          buffer_state[frame.buffer] := FILLING;
          frame_writes := true;
          frame_buffer := frame.buffer;
          frame_sequence := frame.sequence;
        else
          SendError(BATCH_BUSY);
        end;
    end;
  end;
end;

rule "dispatcher opens the session"
  session_wait & !session_abort_request & !aborting & tx_count < TX_DEPTH & !clock_lost
  & !top1_open
==>
var answer: TxFrame;
begin
  open_session := pending_session;
  session_open := true;
  tx_lost := false;
  session_wait := false;
  undefine answer;
  answer.kind := TX_SESSION_ACK;
  answer.nonce := pending_nonce;
  answer.state := seq_state;
  PushTx(answer);
  undefine pending_session;
  undefine pending_nonce;
end;

rule "receive timeout inside a frame"
  in_frame & rx_count = 0 & !clock_lost & TxRoom()
==>
begin
  in_frame := false;
  if frame_writes then
    buffer_state[frame_buffer] := EMPTY;
    frame_writes := false;
    undefine frame_buffer;
    undefine frame_sequence;
  end;
  if !tx_lost then
    SendError(FRAME_CUT);
  end;
end;

-- desc_seq

rule "sequencer starts an abort"
  !aborting
  & (session_abort_request | link_abort_request
     | (seq_state = SEQ_RUNNING & exists c: Channel do channel[c].failed end))
==>
begin
  if link_abort_request then
    StartAbort(LINK_LOST);
  elsif session_abort_request then
    StartAbort(SESSION_ABORT);
  else
    StartAbort(CRC_MISMATCH);
  end;
  link_abort_request := false;
  session_abort_request := false;
end;

rule "sequencer completes the abort"
  aborting & (forall c: Channel do channel[c].abort_done end)
  & (TxRoom() | abort_cause = LINK_LOST | abort_cause = SESSION_ABORT)
==>
begin
  EmptyBuffers();
  for c: Channel do
    channel[c].abort_done := false;
  end;
  aborting := false;
  seq_state := SEQ_HALTED;
  seq_code := abort_cause;
  if (abort_cause = CRC_MISMATCH | abort_cause = BAD_ACT_REF) & !tx_lost & !clock_lost then
    SendError(abort_cause);
  end;
  undefine abort_cause;
end;

rule "sequencer requests a descriptor"
  seq_state = SEQ_RUNNING & !aborting & fetch_position < ListLength()
  & aux_count + prefetch_count < PREFETCH
==>
begin
  aux[aux_count].desc := fetch_position;
  aux[aux_count].stale := false;
  aux_count := aux_count + 1;
  fetch_position := fetch_position + 1;
end;

rule "descriptor returns"
  aux_count > 0
==>
var word: FetchWord;
begin
  word := aux[0];
  for i := 0 to PREFETCH - 2 do
    if i + 1 < aux_count then
      aux[i] := aux[i + 1];
    end;
  end;
  aux_count := aux_count - 1;
  undefine aux[aux_count];
  if drop_count > 0 then
    assert word.stale "a current descriptor was dropped";
    drop_count := drop_count - 1;
  else
    assert !word.stale "a descriptor of an old epoch was kept";
    prefetch[prefetch_count] := word.desc;
    prefetch_count := prefetch_count + 1;
  end;
end;

rule "sequencer executes a descriptor"
  seq_state = SEQ_RUNNING & !aborting & prefetch_count > 0
==>
var index: DescIndex;
var buffer: BufferId;
var ready: boolean;
var matches: boolean;
var answer: TxFrame;
begin
  index := prefetch[0];
  buffer := DescBuffer(index);
  matches := buffer_state[buffer] = FULL & buffer_sequence[buffer] = DescSequence(index);

  switch DescOp(index)
    case ACTWAIT:
      if ACTWAIT_WAITS_FOR_RELEASE = 1 & release_pending[buffer] then
      elsif matches then
        PopPrefetch();
      elsif buffer_state[buffer] = FULL then
        StartAbort(BAD_ACT_REF);
      end;

    case MATVEC:
      if !matches | (ACTWAIT_WAITS_FOR_RELEASE = 1 & release_pending[buffer]) then
        StartAbort(BAD_ACT_REF);
      else
        ready := !DescTop1(index) | alloc_count < ENTRIES;
        for c: Channel do
          if DescMask(index, c) & channel[c].count = QUEUE_DEPTH then
            ready := false;
          end;
        end;
        if ready then
          if DescTop1(index) then
            assert !table[alloc_pointer].used "an entry in use was allocated";
            table[alloc_pointer].used := true;
            table[alloc_pointer].desc := index;
          end;
          for c: Channel do
            if DescMask(index, c) then
              channel[c].jobs[channel[c].count].desc := index;
              channel[c].jobs[channel[c].count].computed := false;
              undefine channel[c].jobs[channel[c].count].token;
              if DescTop1(index) then
                channel[c].jobs[channel[c].count].entry := alloc_pointer;
              end;
              channel[c].count := channel[c].count + 1;
              if DescLastUse(index) & GATHERED_RELEASE = 0 then
                release_count[buffer] := release_count[buffer] + 1;
              end;
            end;
          end;
          if DescLastUse(index) then
            release_pending[buffer] := true;
          end;
          if DescTop1(index) then
            alloc_pointer := (alloc_pointer + 1) % ENTRIES;
            alloc_count := alloc_count + 1;
          end;
          PopPrefetch();
        end;
      end;

    case FENCE:
      if MaskIdle(index) & !Top1InFlight(index) then
        CheckTop1Passed(index);
        PopPrefetch();
      end;

    case NOTIFY:
      if MaskIdle(index) & !Top1InFlight(index) & TxRoom() then
        CheckTop1Passed(index);
        undefine answer;
        answer.kind := TX_NOTIFY;
        PushTx(answer);
        PopPrefetch();
      end;

    case END_LIST:
      if MaskIdle(index) & !Top1InFlight(index) then
        CheckTop1Passed(index);
        seq_state := SEQ_DONE;
        FlushFetch();
      end;
  end;
end;

rule "dispatcher sends BUFFER_FREE"
  TxRoom() & exists b: BufferId do free_frame[b] end
==>
var answer: TxFrame;
begin
  for b: BufferId do
    if free_frame[b] then
      undefine answer;
      answer.kind := TX_BUFFER_FREE;
      answer.buffer := b;
      PushTx(answer);
      free_frame[b] := false;
      return;
    end;
  end;
end;

-- a queued job of any channel still reads the buffer
function BufferRead(b: BufferId): boolean;
begin
  for c: Channel do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < channel[c].count & DescBuffer(channel[c].jobs[i].desc) = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ReleaseBuffer(b: BufferId);
begin
  buffer_state[b] := EMPTY;
  undefine buffer_sequence[b];
  undefine buffer_token[b];
  release_pending[b] := false;
  free_frame[b] := true;
end;

procedure RetireJob(c: Channel);
var index: DescIndex;
var buffer: BufferId;
begin
  index := channel[c].jobs[0].desc;
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < channel[c].count then
      channel[c].jobs[i] := channel[c].jobs[i + 1];
    end;
  end;
  channel[c].count := channel[c].count - 1;
  undefine channel[c].jobs[channel[c].count];
  buffer := DescBuffer(index);
  if GATHERED_RELEASE = 1 then
    if release_pending[buffer] & !BufferRead(buffer) then
      ReleaseBuffer(buffer);
    end;
  elsif DescLastUse(index) then
    release_count[buffer] := release_count[buffer] - 1;
    if release_count[buffer] = 0 then
      ReleaseBuffer(buffer);
    end;
  end;
end;

-- channels

ruleset c: Channel do

  -- a channel finishes a handover it has started before it reports the abort done
  rule "channel aborts"
    aborting & !channel[c].abort_done & !channel[c].handing
  ==>
  begin
    undefine channel[c].jobs;
    channel[c].count := 0;
    channel[c].failed := false;
    channel[c].abort_done := true;
  end;

  rule "channel computes a tile"
    !aborting & !channel[c].failed & channel[c].count > 0 & !channel[c].jobs[0].computed
  ==>
  var buffer: BufferId;
  begin
    buffer := DescBuffer(channel[c].jobs[0].desc);
    assert buffer_state[buffer] = FULL
         & buffer_sequence[buffer] = DescSequence(channel[c].jobs[0].desc)
      "a MATVEC read a buffer that does not hold its batch";
    channel[c].jobs[0].computed := true;
    channel[c].jobs[0].token := buffer_token[buffer];
  end;

  rule "tile fails its CRC"
    !aborting & !channel[c].failed & channel[c].count > 0 & channel[c].jobs[0].computed
    & !channel[c].handing
  ==>
  begin
    channel[c].failed := true;
  end;

  rule "channel sends a result"
    !aborting & !channel[c].failed & channel[c].count > 0 & channel[c].jobs[0].computed
    & !DescTop1(channel[c].jobs[0].desc) & TxRoom() & (session_open | clock_lost)
  ==>
  var answer: TxFrame;
  var index: DescIndex;
  begin
    index := channel[c].jobs[0].desc;
    if session_open then
      undefine answer;
      answer.kind := TX_RESULT;
      answer.channel := c;
      answer.desc := index;
      answer.token := channel[c].jobs[0].token;
      answer.crc_ok := true;
      PushTx(answer);
    end;
    RetireJob(c);
  end;

  rule "channel starts a handover"
    !aborting & !channel[c].failed & channel[c].count > 0 & channel[c].jobs[0].computed
    & DescTop1(channel[c].jobs[0].desc) & !channel[c].handing & pipe_count[c] < PIPE_DEPTH
  ==>
  var word: HandoverWord;
  begin
    undefine word;
    word.last := false;
    word.entry := channel[c].jobs[0].entry;
    pipe[c][pipe_count[c]] := word;
    pipe_count[c] := pipe_count[c] + 1;
    channel[c].handing := true;
  end;

  -- the job ends with its handover, unless an abort has dropped it meanwhile
  rule "channel ends a handover"
    channel[c].handing & pipe_count[c] < PIPE_DEPTH
  ==>
  var word: HandoverWord;
  begin
    undefine word;
    word.last := true;
    word.desc := channel[c].jobs[0].desc;
    word.token := channel[c].jobs[0].token;
    word.stale := aborting;
    pipe[c][pipe_count[c]] := word;
    pipe_count[c] := pipe_count[c] + 1;
    channel[c].handing := false;
    if !aborting then
      RetireJob(c);
    end;
  end;

end;

-- result merge

ruleset c: Channel do

  -- one handover at a time, independent of the transmitter
  rule "merge takes a handover word"
    pipe_count[c] > 0 & (!taking | taking_channel = c)
  ==>
  var word: HandoverWord;
  var e: Entry;
  begin
    word := pipe[c][0];
    for i := 0 to PIPE_DEPTH - 1 do
      if i + 1 < pipe_count[c] then
        pipe[c][i] := pipe[c][i + 1];
      end;
    end;
    pipe_count[c] := pipe_count[c] - 1;
    undefine pipe[c][pipe_count[c]];

    if !word.last then
      assert !taking "a handover opened inside another";
      taking := true;
      taking_channel := c;
      taking_entry := word.entry;
      taking_discard := aborting | (HANDOVERS_WHILE_DROPPING = 0 & Dropping());
    else
      assert taking "a last word outside a handover";
      if !taking_discard then
        e := taking_entry;
        assert table[e].used "a handover entered a free entry";
        assert !word.stale "a pair of an aborted job entered the table";
        assert table[e].desc = word.desc "a handover entered another job's entry";
        assert DescMask(word.desc, c) "a handover from a channel outside the mask";
        assert !table[e].handed[c] "a channel handed over twice";
        if exists other: Channel do table[e].handed[other] end then
          assert table[e].token = word.token "pairs of one job from different batches";
        end;
        table[e].token := word.token;
        table[e].handed[c] := true;
      end;
      taking := false;
      undefine taking_channel;
      undefine taking_entry;
      undefine taking_discard;
    end;
  end;

end;

-- the frame takes its words from a copy of the head entry, because an abort
-- clears the table while a started frame still leaves whole
rule "merge starts a TOP1 frame"
  !top1_open & table[send_pointer].used
  & forall c: Channel do table[send_pointer].handed[c] = DescMask(table[send_pointer].desc, c) end
==>
begin
  top1_open := true;
  top1_counts := true;
  undefine top1_frame;
  top1_frame.kind := TX_TOP1;
  top1_frame.desc := table[send_pointer].desc;
  top1_frame.token := table[send_pointer].token;
  top1_frame.channels := table[send_pointer].handed;
end;

-- a TOP1 frame is dropped whole while the output drops and counts as sent.
-- one that was open when abort rose frees nothing, since the abort freed all.
rule "merge ends a TOP1 frame"
  top1_open & (Dropping() | tx_count < TX_DEPTH)
==>
var frame: TxFrame;
begin
  frame := top1_frame;
  top1_open := false;
  undefine top1_frame;
  PushTx(frame);
  if top1_counts then
    if Dropping() then
      top1_dropped[frame.desc] := true;
    end;
    top1_done[frame.desc] := true;
    assert alloc_count > 0 "top1_free with no entry in flight";
    assert table[send_pointer].used & table[send_pointer].desc = frame.desc
      "top1_free for another job's entry";
    ClearEntry(send_pointer);
    send_pointer := (send_pointer + 1) % ENTRIES;
    alloc_count := alloc_count - 1;
  end;
  undefine top1_counts;
end;

-- properties

invariant "a queued MATVEC finds its batch in place"
  forall c: Channel do
    forall i: 0..QUEUE_DEPTH-1 do
      (i < channel[c].count & !channel[c].jobs[i].computed & !aborting)
      -> buffer_state[DescBuffer(channel[c].jobs[i].desc)] = FULL
    end
  end;

invariant "no work outside a running list"
  (!aborting & seq_state != SEQ_RUNNING)
  -> forall c: Channel do channel[c].count = 0 & !channel[c].failed end
     & forall b: BufferId do !release_pending[b] end
     & forall e: Entry do !table[e].used end;

invariant "the sequencer's allocation matches the merge table"
  forall e: Entry do
    table[e].used
    = ((e + ENTRIES - send_pointer) % ENTRIES < alloc_count)
  end
  & alloc_pointer = (send_pointer + alloc_count) % ENTRIES;

invariant "a queued top-1 job owns its entry"
  !aborting
  -> forall c: Channel do
       forall i: 0..QUEUE_DEPTH-1 do
         (i < channel[c].count & DescTop1(channel[c].jobs[i].desc))
         -> (table[channel[c].jobs[i].entry].used
             & table[channel[c].jobs[i].entry].desc = channel[c].jobs[i].desc
             & !table[channel[c].jobs[i].entry].handed[c])
       end
     end;

invariant "a filling buffer belongs to the frame being received"
  forall b: BufferId do
    buffer_state[b] = FILLING -> (in_frame & frame_writes & frame_buffer = b)
  end;

invariant "a pending release keeps its buffer full"
  forall b: BufferId do
    release_pending[b] -> buffer_state[b] = FULL
  end;

liveness "a list can always be run to its end"
  LINK_FAULTS = 0 | list_done;

-- without link faults nothing outside the card can end a hung list
liveness "a running list ends or halts"
  LINK_FAULTS >= 1 | seq_state != SEQ_RUNNING;

-- reachability of the faults that each cut of list 0 keeps

cover "a list with both buffers ends"
  LIST != 0 | list_done;

cover "the bridge clock stops in a running list"
  LIST != 0 | LINK_FAULTS = 0 | CLOCK_STOPS = 0 | (clock_lost & seq_state = SEQ_RUNNING);

cover "the transmit timeout fires in a running list"
  LIST != 0 | LINK_FAULTS < 2 | TX_TIMEOUT = 0 | (tx_lost & seq_state = SEQ_RUNNING);

cover "a batch frame is cut by the host's restart"
  LIST != 0 | LINK_FAULTS < 3 | (in_frame & host_state = HOST_SILENT);

-- reachability of the top-1 cases, trivially hit by lists 0 and 1

cover "a top-1 MATVEC waits for a free entry"
  LIST != 2
  | (seq_state = SEQ_RUNNING & !aborting & prefetch_count > 0 & DescTop1(prefetch[0])
     & alloc_count = ENTRIES);

cover "a handover is discarded after the abort has ended"
  LIST != 2 | (!aborting & taking & taking_discard);

cover "a TOP1 frame is dropped in a usb domain reset"
  LIST != 2 | USB_RESET = 0 | (usb_reset & exists d: DescIndex do top1_dropped[d] end);

cover "a handover is taken in a usb domain reset"
  LIST != 2 | USB_RESET = 0 | (usb_reset & taking & !taking_discard);

cover "a TOP1 frame is open when abort rises"
  LIST != 2 | (aborting & top1_open);

cover "the host has the last TOP1 frame"
  LIST != 2 | host_top1[3];

cover "a list with top-1 jobs ends"
  LIST != 2 | seq_state = SEQ_DONE;

cover "a TOP1 frame is dropped at a lost link"
  LIST != 2 | LINK_FAULTS = 0
  | (clock_lost & exists d: DescIndex do top1_dropped[d] end);

cover "a fence on 0x2 passes while a TOP1 frame on 0x1 is in flight"
  LIST != 2
  | (seq_state = SEQ_RUNNING & prefetch_count > 0 & prefetch[0] = 5
     & exists e: Entry do table[e].used end);

cover "a complete entry waits behind a partial one"
  LIST != 2
  | (table[send_pointer].used & table[(send_pointer + 1) % ENTRIES].used
     & exists c: Channel do
         table[send_pointer].handed[c] != DescMask(table[send_pointer].desc, c)
       end
     & forall c: Channel do
         table[(send_pointer + 1) % ENTRIES].handed[c]
         = DescMask(table[(send_pointer + 1) % ENTRIES].desc, c)
       end);

cover "the last-use job on 0x1 has ended while channel 1 still reads the batch"
  LIST != 3
  | (release_pending[0] & channel[0].count = 0 & channel[1].count > 0
     & channel[1].jobs[0].desc = 1);

cover "the refilled buffer is read by the second MATVEC on 0x3"
  LIST != 3 | host_seen[4][1];
