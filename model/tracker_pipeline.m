-- ----------------------------------------------------------------------------
-- tracker_pipeline.m    Cycle model of the transmit and receive trackers
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WINDOW      : 3;
  BUFFER      : 4;
  SEQ_SPACE   : 8;
  HALF_SPACE  : 4;
  WORD_SPACE  : 16;
  SLOTS       : 3;
  NAK_DEPTH   : 1;
  TRANSMIT    : 0;
  RECEIVE     : 1;
  TRACKER     : TRANSMIT;

type
  Seq       : 0..SEQ_SPACE-1;
  Offset    : 0..SEQ_SPACE;
  Word      : 0..WORD_SPACE-1;
  Slot      : 0..BUFFER-1;
  Position  : 0..WINDOW-1;
  Beat      : 0..SLOTS-1;
  Choice    : enum { Resend, Fresh };

  Flit : record
    seq      : Seq;
    word     : Word;
  end;

  Header : record
    nak      : boolean;
    value    : Seq;
  end;

  NakFifo : record
    count    : 0..NAK_DEPTH;
    entry    : array [0..NAK_DEPTH-1] of Seq;
  end;

  -- Transmit tracker and framer of end A (clk_ltx)
  Transmit : record
    beat        : Beat;
    ack_base    : Seq;
    next_new    : Seq;
    base_index  : Position;
    sent        : array [Position] of boolean;
    candidate   : Choice;
    resend_seq  : Seq;
    read_seq    : Seq;
    free_pub    : Seq;
    naks_in     : NakFifo;
  end;

  -- Receive tracker of end B (clk_lrx)
  Receive : record
    gap_cycles  : 0..SLOTS-1;
    head        : Seq;
    base_index  : Position;
    got         : array [Position] of boolean;
    top         : Seq;
    write_seq   : Seq;
    write_word  : Word;
    set_seq     : Seq;
    moved       : boolean;
    head_nak    : boolean;
    gap_next    : Seq;
    gap_end     : Seq;
    naks_out    : NakFifo;
  end;

var
  transmit   : Transmit;
  receive    : Receive;
  write      : Seq;
  replay     : array [Slot] of Word;
  release    : Seq;
  reorder    : array [Slot] of Word;
  ack_target : Seq;
  forward    : Flit;
  forward_on : boolean;
  backward   : Header;
  back_on    : boolean;
  word_next  : Word;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function add(s : Seq; n : Offset) : Seq;
begin
  return (s + n) % SEQ_SPACE;
end;

function distance(low : Seq; high : Seq) : Seq;
begin
  return (high - low + SEQ_SPACE) % SEQ_SPACE;
end;

function inside(s : Seq; low : Seq; high : Seq) : boolean;
begin
  return distance(low, s) < distance(low, high);
end;

function ahead(s : Seq; reference : Seq) : boolean;
begin
  return distance(reference, s) >= 1 & distance(reference, s) < HALF_SPACE;
end;

function slot(s : Seq) : Slot;
begin
  return s % BUFFER;
end;

-- Bitmap position of s in a ring of WINDOW bits whose base index moves
-- with the base sequence.
function position(s : Seq; base : Seq; index : Position) : Position;
begin
  return (index + distance(base, s)) % WINDOW;
end;

function sent_bit(s : Seq) : boolean;
begin
  return transmit.sent[position(s, transmit.ack_base, transmit.base_index)];
end;

function got_bit(s : Seq) : boolean;
begin
  return receive.got[position(s, receive.head, receive.base_index)];
end;

-- ----------------------------------------------------------------------------
-- FIFO operations
-- ----------------------------------------------------------------------------

procedure push(var q : NakFifo; s : Seq);
begin
  q.entry[q.count] := s;
  q.count := q.count + 1;
end;

procedure pop(var q : NakFifo; var s : Seq);
var
  i : 0..NAK_DEPTH;
begin
  s := q.entry[0];
  i := 1;
  while i < q.count do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- ----------------------------------------------------------------------------
-- Checker words
-- ----------------------------------------------------------------------------

-- Fabric words are numbered from the last word delivered, which is 0.
-- Delivery of word n moves every stored number down by n.
procedure shift(n : Word);
begin
  for x : Slot do
    if !isundefined(replay[x]) then
      replay[x] := (replay[x] - n + WORD_SPACE) % WORD_SPACE;
    end;
    if !isundefined(reorder[x]) then
      reorder[x] := (reorder[x] - n + WORD_SPACE) % WORD_SPACE;
    end;
  end;
  if forward_on then
    forward.word := (forward.word - n + WORD_SPACE) % WORD_SPACE;
  end;
  if !isundefined(receive.write_word) then
    receive.write_word := (receive.write_word - n + WORD_SPACE) % WORD_SPACE;
  end;
  word_next := (word_next - n + WORD_SPACE) % WORD_SPACE;
end;

-- ----------------------------------------------------------------------------
-- Transmit choice
-- ----------------------------------------------------------------------------

-- The synchronized write pointer may still show next_new, so a new flit
-- is offered only when it has been seen.
function new_allowed(seen : boolean) : boolean;
begin
  return seen & transmit.next_new != write
         & distance(transmit.ack_base, transmit.next_new) < WINDOW;
end;

-- Lowest clear bit in [ack_base, next_new), else SEQ_SPACE.
function lowest_clear() : Offset;
var
  s : Seq;
begin
  s := transmit.ack_base;
  while s != transmit.next_new do
    if !sent_bit(s) then
      return s;
    end;
    s := add(s, 1);
  end;
  return SEQ_SPACE;
end;

-- Head as seen in the partner's core, capped at release + BUFFER - WINDOW.
function relay_target() : Seq;
begin
  if distance(release, receive.head) <= BUFFER - WINDOW then
    return receive.head;
  end;
  return add(release, BUFFER - WINDOW);
end;

-- A set received bit belongs to an accepted flit whose entry is written
-- or about to be written.
function got_consistent(i : Position) : boolean;
var
  s : Seq;
begin
  s := add(receive.head, (i + WINDOW - receive.base_index) % WINDOW);
  return inside(s, receive.head, receive.top) & !isundefined(reorder[slot(s)]);
end;

-- The long timers of the receive run expire only when nothing is in
-- flight and the receive pipeline is empty.
function quiet() : boolean;
begin
  return !forward_on & !back_on & receive.naks_out.count = 0
         & isundefined(receive.write_seq) & isundefined(receive.set_seq)
         & isundefined(receive.gap_next);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "link up"
  transmit.beat := 0;
  transmit.ack_base := 0;
  transmit.next_new := 0;
  transmit.base_index := 0;
  for i : Position do transmit.sent[i] := false; end;
  undefine transmit.candidate;
  undefine transmit.resend_seq;
  undefine transmit.read_seq;
  transmit.free_pub := 0;
  transmit.naks_in.count := 0;
  undefine transmit.naks_in.entry;

  receive.gap_cycles := 0;
  receive.head := 0;
  receive.base_index := 0;
  for i : Position do receive.got[i] := false; end;
  receive.top := 0;
  undefine receive.write_seq;
  undefine receive.write_word;
  undefine receive.set_seq;
  receive.moved := false;
  receive.head_nak := false;
  undefine receive.gap_next;
  undefine receive.gap_end;
  receive.naks_out.count := 0;
  undefine receive.naks_out.entry;

  write := 0;
  undefine replay;
  release := 0;
  undefine reorder;
  ack_target := 0;
  undefine forward;
  forward_on := false;
  undefine backward;
  back_on := false;
  word_next := 1;
end;

-- ----------------------------------------------------------------------------
-- Transmit tracker cycle (clk_ltx)
-- ----------------------------------------------------------------------------

-- Inputs of one cycle: the replay timer expires, the synchronized partner
-- acknowledgment has reached the next step of its walk, and the
-- synchronized write pointer shows the flits written.
ruleset timer : boolean; step : boolean; seen : boolean do
  rule "transmit cycle"
    TRACKER = TRANSMIT
  ==>
  var
    take       : Offset;
    clear_seq  : Offset;
    walk_seq   : Offset;
    lowest     : Offset;
    s          : Seq;
    f          : Flit;
    base       : Seq;
    index      : Position;
    target     : Seq;
  begin
    take := SEQ_SPACE;
    clear_seq := SEQ_SPACE;
    walk_seq := SEQ_SPACE;
    base := transmit.ack_base;
    index := transmit.base_index;

    -- slot decision on the candidate registered in the cycle before
    if transmit.beat = 0 & !isundefined(transmit.candidate) then
      if transmit.candidate = Resend then
        if inside(transmit.resend_seq, transmit.ack_base, transmit.next_new) then
          take := transmit.resend_seq;
        end;
      elsif new_allowed(true) then
        take := transmit.next_new;
        transmit.next_new := add(transmit.next_new, 1);
      end;
      undefine transmit.candidate;
      undefine transmit.resend_seq;
    end;

    -- replay read data captured, flit handed to the serializer; a flit
    -- that finds the link's single place taken is lost
    if transmit.beat = 1 & !isundefined(transmit.read_seq) then
      s := transmit.read_seq;
      assert !isundefined(replay[slot(s)]) "replay read of a freed entry";
      if !forward_on then
        f.seq := s;
        f.word := replay[slot(s)];
        forward := f;
        forward_on := true;
      end;
      undefine transmit.read_seq;
    end;

    -- candidate for the next slot, from the bitmap at the start of the cycle
    if transmit.beat = 2 then
      lowest := lowest_clear();
      if lowest != SEQ_SPACE then
        transmit.candidate := Resend;
        transmit.resend_seq := lowest;
      elsif new_allowed(seen) then
        transmit.candidate := Fresh;
      end;
    end;

    -- NAK intake, else the replay timer, on the clear port
    if transmit.naks_in.count > 0 then
      pop(transmit.naks_in, s);
      if inside(s, transmit.ack_base, transmit.next_new) then
        clear_seq := s;
      end;
    elsif timer & transmit.ack_base != transmit.next_new then
      clear_seq := transmit.ack_base;
    end;

    -- acknowledgment walk, on the second clear port
    if step & ahead(ack_target, transmit.ack_base) then
      walk_seq := transmit.ack_base;
    end;

    -- bitmap ports: clear, then set, then the walk's clear
    if clear_seq != SEQ_SPACE then
      transmit.sent[position(clear_seq, base, index)] := false;
    end;
    if take != SEQ_SPACE then
      transmit.sent[position(take, base, index)] := true;
      transmit.read_seq := take;
    end;
    if walk_seq != SEQ_SPACE then
      transmit.sent[position(walk_seq, base, index)] := false;
      transmit.ack_base := add(walk_seq, 1);
      transmit.base_index := (index + 1) % WINDOW;
      if transmit.next_new = walk_seq then
        transmit.next_new := transmit.ack_base;
      end;
    end;

    -- published free pointer: walks toward the lower of ack_base and the
    -- replay read in flight
    target := transmit.ack_base;
    if !isundefined(transmit.read_seq) then
      if distance(transmit.free_pub, transmit.read_seq) < distance(transmit.free_pub, target) then
        target := transmit.read_seq;
      end;
    end;
    if transmit.free_pub != target then
      undefine replay[slot(transmit.free_pub)];
      transmit.free_pub := add(transmit.free_pub, 1);
    end;

    transmit.beat := (transmit.beat + 1) % SLOTS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receive tracker cycle (clk_lrx)
-- ----------------------------------------------------------------------------

-- Inputs of one cycle: a checked flit arrives, and the NAK retry timer
-- expires.
ruleset arrive : boolean; retry : boolean do
  rule "receive cycle"
    TRACKER = RECEIVE & (!arrive | (forward_on & receive.gap_cycles = 0))
  ==>
  var
    f          : Flit;
    offset     : Seq;
    set_seq    : Offset;
    clear_seq  : Offset;
    advanced   : boolean;
    pushed     : boolean;
    base       : Seq;
    index      : Position;
    old_head   : Seq;
  begin
    set_seq := SEQ_SPACE;
    clear_seq := SEQ_SPACE;
    advanced := false;
    pushed := false;
    base := receive.head;
    index := receive.base_index;

    -- bitmap set, one cycle after the reorder write
    if !isundefined(receive.set_seq) then
      set_seq := receive.set_seq;
      undefine receive.set_seq;
    end;

    -- reorder write
    if !isundefined(receive.write_seq) then
      assert isundefined(reorder[slot(receive.write_seq)]) "reorder entry written before release";
      reorder[slot(receive.write_seq)] := receive.write_word;
      receive.set_seq := receive.write_seq;
      undefine receive.write_seq;
      undefine receive.write_word;
    end;

    -- range check and bitmap read
    if arrive then
      f := forward;
      undefine forward;
      forward_on := false;
      receive.gap_cycles := SLOTS - 1;
      offset := distance(receive.head, f.seq);
      if offset < WINDOW then
        if !got_bit(f.seq) then
          receive.write_seq := f.seq;
          receive.write_word := f.word;

          -- a new gap starts or extends the gap NAK run
          if distance(receive.head, receive.top) <= offset then
            if receive.top != f.seq then
              if isundefined(receive.gap_next) then
                receive.gap_next := receive.top;
              end;
              receive.gap_end := f.seq;
            end;
            receive.top := add(f.seq, 1);
          end;
        end;
      else
        assert offset >= SEQ_SPACE - BUFFER "data flit beyond the window";
      end;
    elsif receive.gap_cycles > 0 then
      receive.gap_cycles := receive.gap_cycles - 1;
    end;

    -- head advance over a set bit
    old_head := receive.head;
    if receive.got[index] then
      assert !isundefined(reorder[slot(old_head)]) "head passed an entry never written";
      clear_seq := old_head;
      advanced := true;
      receive.head := add(old_head, 1);
      receive.base_index := (index + 1) % WINDOW;
      if receive.top = old_head then
        receive.top := receive.head;
      end;
    end;

    -- head NAK when the head stops below a set bit, and on retry
    if advanced then
      receive.head_nak := false;
    elsif receive.top != receive.head & (receive.moved | (retry & quiet())) then
      receive.head_nak := true;
    end;
    receive.moved := advanced;

    -- one NAK per cycle into the FIFO: head NAK first, then the gap run
    if receive.naks_out.count < NAK_DEPTH & receive.head_nak then
      push(receive.naks_out, receive.head);
      receive.head_nak := false;
      pushed := true;
    end;
    if !isundefined(receive.gap_next) then
      if !inside(receive.gap_next, receive.head, receive.gap_end) then
        if inside(receive.head, receive.gap_next, receive.gap_end) then
          receive.gap_next := receive.head;
        else
          undefine receive.gap_next;
          undefine receive.gap_end;
        end;
      end;
    end;
    if !isundefined(receive.gap_next) & !pushed then
      if got_bit(receive.gap_next) then
        receive.gap_next := add(receive.gap_next, 1);
      elsif receive.naks_out.count < NAK_DEPTH then
        push(receive.naks_out, receive.gap_next);
        receive.gap_next := add(receive.gap_next, 1);
      end;
      if receive.gap_next = receive.gap_end then
        undefine receive.gap_next;
        undefine receive.gap_end;
      end;
    end;

    -- bitmap ports
    if set_seq != SEQ_SPACE then
      receive.got[position(set_seq, base, index)] := true;
    end;
    if clear_seq != SEQ_SPACE then
      receive.got[position(clear_seq, base, index)] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmit tracker in single steps, while the receive tracker is checked
-- ----------------------------------------------------------------------------

rule "sender sends a flit"
  TRACKER = RECEIVE & !forward_on & (lowest_clear() != SEQ_SPACE | new_allowed(true))
==>
var
  s : Seq;
  f : Flit;
begin
  if lowest_clear() != SEQ_SPACE then
    s := lowest_clear();
  else
    s := transmit.next_new;
    transmit.next_new := add(s, 1);
  end;
  transmit.sent[position(s, transmit.ack_base, transmit.base_index)] := true;
  f.seq := s;
  f.word := replay[slot(s)];
  forward := f;
  forward_on := true;
end;

rule "sender replay timer expires"
  TRACKER = RECEIVE & transmit.ack_base != transmit.next_new & quiet()
==>
begin
  transmit.sent[transmit.base_index] := false;
end;

rule "sender frees an acknowledged flit"
  TRACKER = RECEIVE & ahead(ack_target, transmit.ack_base)
==>
begin
  transmit.sent[transmit.base_index] := false;
  undefine replay[slot(transmit.ack_base)];
  transmit.ack_base := add(transmit.ack_base, 1);
  transmit.base_index := (transmit.base_index + 1) % WINDOW;
  transmit.free_pub := transmit.ack_base;
end;

-- ----------------------------------------------------------------------------
-- Receive tracker in single steps, while the transmit tracker is checked
-- ----------------------------------------------------------------------------

-- The single-step receiver puts a NAK on the link at once, or drops it
-- when a header is already in flight. The NAK retry covers it.
procedure send_nak(s : Seq);
begin
  if !back_on then
    backward.nak := true;
    backward.value := s;
    back_on := true;
  end;
end;

rule "receiver takes a flit"
  TRACKER = TRANSMIT & forward_on
==>
var
  f      : Flit;
  offset : Seq;
  s      : Seq;
begin
  f := forward;
  undefine forward;
  forward_on := false;
  offset := distance(receive.head, f.seq);
  if offset < WINDOW then
    if !got_bit(f.seq) then
      assert isundefined(reorder[slot(f.seq)]) "reorder entry written before release";
      reorder[slot(f.seq)] := f.word;
      receive.got[position(f.seq, receive.head, receive.base_index)] := true;
      if distance(receive.head, receive.top) <= offset then
        s := receive.top;
        while s != f.seq do
          send_nak(s);
          s := add(s, 1);
        end;
        receive.top := add(f.seq, 1);
      end;
    end;
  else
    assert offset >= SEQ_SPACE - BUFFER "data flit beyond the window";
  end;
end;

rule "receiver head advances"
  TRACKER = TRANSMIT & receive.got[receive.base_index]
==>
begin
  receive.got[receive.base_index] := false;
  receive.head := add(receive.head, 1);
  receive.base_index := (receive.base_index + 1) % WINDOW;
  if !receive.got[receive.base_index] & receive.top != receive.head then
    send_nak(receive.head);
  end;
end;

rule "receiver NAK retry expires"
  TRACKER = TRANSMIT & !receive.got[receive.base_index] & receive.top != receive.head
  & !back_on
==>
begin
  send_nak(receive.head);
end;

-- ----------------------------------------------------------------------------
-- Core domains, header return and link
-- ----------------------------------------------------------------------------

rule "packer writes a flit"
  distance(transmit.free_pub, write) < BUFFER
==>
begin
  assert isundefined(replay[slot(write)]) "replay entry written before free";
  assert isundefined(transmit.read_seq) | slot(transmit.read_seq) != slot(write)
    "replay write and read of one entry in overlapping cycles";
  replay[slot(write)] := word_next;
  write := add(write, 1);
  word_next := (word_next + 1) % WORD_SPACE;
end;

rule "unpacker releases a flit"
  release != receive.head
==>
var
  w : Word;
begin
  assert !isundefined(reorder[slot(release)]) "release of an empty reorder entry";
  w := reorder[slot(release)];
  assert w = 1 "word delivered twice, out of order or lost";
  undefine reorder[slot(release)];
  release := add(release, 1);
  shift(w);
end;

-- The relay's own walk and sample are in the message model. Here the
-- partner sends the capped head, and the header in flight and the
-- acknowledgment walk give the delay.
rule "partner sends an acknowledgment"
  !back_on
==>
begin
  backward.nak := false;
  backward.value := relay_target();
  back_on := true;
end;

rule "partner sends a NAK"
  !back_on & receive.naks_out.count > 0
==>
var
  s : Seq;
begin
  pop(receive.naks_out, s);
  backward.nak := true;
  backward.value := s;
  back_on := true;
end;

-- A received NAK that finds its FIFO full is dropped. The single-step
-- transmit tracker takes it at once.
rule "header received"
  back_on
==>
begin
  if backward.nak & TRACKER = RECEIVE then
    if inside(backward.value, transmit.ack_base, transmit.next_new) then
      transmit.sent[position(backward.value, transmit.ack_base, transmit.base_index)] := false;
    end;
  elsif backward.nak then
    if transmit.naks_in.count < NAK_DEPTH then
      push(transmit.naks_in, backward.value);
    end;
  elsif ahead(backward.value, ack_target) then
    ack_target := backward.value;
  end;
  undefine backward;
  back_on := false;
end;

rule "link loses a data flit"
  forward_on
==>
begin
  undefine forward;
  forward_on := false;
end;

rule "link loses a header"
  back_on
==>
begin
  undefine backward;
  back_on := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "sent bit outside [ack_base, next_new)"
  forall i : Position do
    transmit.sent[i]
    -> (i + WINDOW - transmit.base_index) % WINDOW
       < distance(transmit.ack_base, transmit.next_new)
  end;

invariant "received bit without a written entry below top"
  forall i : Position do
    receive.got[i] -> got_consistent(i)
  end;

liveness "every written word delivered"
  transmit.ack_base = write & word_next = 1;

-- Each hazard of the checked tracker is reached.
cover "resend candidate passed by ack_base before its slot"
  TRACKER != TRANSMIT
  | (!isundefined(transmit.candidate) & transmit.candidate = Resend
     & !inside(transmit.resend_seq, transmit.ack_base, transmit.next_new));

cover "free pointer held below ack_base by a replay read"
  TRACKER != TRANSMIT
  | (!isundefined(transmit.read_seq) & transmit.free_pub != transmit.ack_base);

cover "replay read of a flit acknowledged during the read"
  TRACKER != TRANSMIT
  | (!isundefined(transmit.read_seq)
     & !inside(transmit.read_seq, transmit.ack_base, transmit.next_new));

cover "gap NAK run stalled by a full FIFO"
  TRACKER != RECEIVE
  | (!isundefined(receive.gap_next) & receive.naks_out.count = NAK_DEPTH
     & !got_bit(receive.gap_next));

cover "head NAK waiting beside a gap NAK run"
  TRACKER != RECEIVE
  | (receive.head_nak & !isundefined(receive.gap_next));

cover "head NAK of a flit in the write stage"
  TRACKER != RECEIVE
  | (receive.naks_out.count > 0 & !isundefined(receive.write_seq)
     & receive.naks_out.entry[0] = receive.write_seq);
