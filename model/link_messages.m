-- ----------------------------------------------------------------------------
-- link_messages.m    Message model of the selective-repeat link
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
  MAX_GAP     : 5;
  LINK_DEPTH  : 1;
  NAK_DEPTH   : 1;
  RESETS      : 1;
  SOURCE      : 0;

type
  Side      : 0..1;
  Seq       : 0..SEQ_SPACE-1;
  Offset    : 0..SEQ_SPACE;
  Word      : 0..WORD_SPACE-1;
  Slot      : 0..BUFFER-1;
  Budget    : 0..RESETS;
  Credit    : 0..2;
  Kind      : enum { Idle, Data };

  Flit : record
    kind     : Kind;
    seq      : Seq;
    word     : Word;
    link_up  : boolean;
    heard    : boolean;
    nak      : boolean;
    ack      : Seq;
  end;

  Channel : record
    count    : 0..LINK_DEPTH;
    flit     : array [0..LINK_DEPTH-1] of Flit;
  end;

  NakFifo : record
    count    : 0..NAK_DEPTH;
    entry    : array [0..NAK_DEPTH-1] of Seq;
  end;

  -- clk_core: packer, replay write, unpacker
  Core : record
    write      : Seq;
    replay     : array [Slot] of Word;
    release    : Seq;
  end;

  -- clk_ltx: transmit tracker and framer
  Transmit : record
    ack_base   : Seq;
    next_new   : Seq;
    sent       : array [Seq] of boolean;
    free_pub   : Seq;
    ack_send   : Seq;
    nak_last   : boolean;
  end;

  -- clk_lrx: deframer and receive tracker
  Receive : record
    head       : Seq;
    top        : Seq;
    got        : array [Seq] of boolean;
    reorder    : array [Slot] of Word;
    ack_target : Seq;
    naks_out   : NakFifo;
  end;

  Bringup : record
    heard_down : boolean;
    link_up    : boolean;
    partner_up : boolean;
    restarted  : boolean;
  end;

var
  core      : array [Side] of Core;
  transmit  : array [Side] of Transmit;
  receive   : array [Side] of Receive;
  bringup   : array [Side] of Bringup;
  link      : array [Side] of Channel;
  budget    : Budget;
  pending   : array [Side] of boolean;
  word_next : Word;
  gaps      : Credit;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function partner(e : Side) : Side;
begin
  return 1 - e;
end;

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

-- Fabric words are numbered from the last word delivered, which is 0.
-- Numbers from WORD_SPACE / 2 up are words before it.
function later(last : Word; w : Word) : boolean;
begin
  return w < WORD_SPACE / 2 & w > last;
end;

-- ----------------------------------------------------------------------------
-- FIFO operations
-- ----------------------------------------------------------------------------

-- A NAK that finds its FIFO full is dropped. The NAK retry covers it.
procedure push(var q : NakFifo; s : Seq);
begin
  if q.count < NAK_DEPTH then
    q.entry[q.count] := s;
    q.count := q.count + 1;
  end;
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

procedure dequeue(var c : Channel);
var
  i : 0..LINK_DEPTH;
begin
  i := 1;
  while i < c.count do
    c.flit[i - 1] := c.flit[i];
    i := i + 1;
  end;
  c.count := c.count - 1;
  undefine c.flit[c.count];
end;

-- ----------------------------------------------------------------------------
-- Reset values
-- ----------------------------------------------------------------------------

procedure clear_end(e : Side);
begin
  core[e].write := 0;
  undefine core[e].replay;
  core[e].release := 0;

  transmit[e].ack_base := 0;
  transmit[e].next_new := 0;
  for s : Seq do transmit[e].sent[s] := false; end;
  transmit[e].free_pub := 0;
  transmit[e].ack_send := 0;
  transmit[e].nak_last := false;

  receive[e].head := 0;
  receive[e].top := 0;
  for s : Seq do receive[e].got[s] := false; end;
  undefine receive[e].reorder;
  receive[e].ack_target := 0;
  receive[e].naks_out.count := 0;
  undefine receive[e].naks_out.entry;

  bringup[e].heard_down := false;
  bringup[e].link_up := false;
  bringup[e].partner_up := false;
  bringup[e].restarted := false;
end;

-- Words that the reset discards are never delivered, so the checker
-- numbers the next fabric word after the last old word that the partner
-- can still deliver. This keeps the word numbers within WORD_SPACE however
-- many resets follow each other.
procedure renumber();
var
  p    : Side;
  last : Word;
  w    : Word;
begin
  p := partner(SOURCE);
  last := 0;
  for x : Slot do
    if !isundefined(receive[p].reorder[x]) then
      w := receive[p].reorder[x];
      if later(last, w) then
        last := w;
      end;
    end;
  end;
  for i : 0..LINK_DEPTH-1 do
    if i < link[SOURCE].count then
      if link[SOURCE].flit[i].kind = Data then
        w := link[SOURCE].flit[i].word;
        if later(last, w) then
          last := w;
        end;
      end;
    end;
  end;
  word_next := (last + 1) % WORD_SPACE;
end;

-- Delivery of word number n: every stored number moves down by n.
procedure shift(n : Word);
var
  p : Side;
begin
  p := partner(SOURCE);
  for x : Slot do
    if !isundefined(core[SOURCE].replay[x]) then
      core[SOURCE].replay[x] := (core[SOURCE].replay[x] - n + WORD_SPACE) % WORD_SPACE;
    end;
    if !isundefined(receive[p].reorder[x]) then
      receive[p].reorder[x] := (receive[p].reorder[x] - n + WORD_SPACE) % WORD_SPACE;
    end;
  end;
  for i : 0..LINK_DEPTH-1 do
    if i < link[SOURCE].count then
      if link[SOURCE].flit[i].kind = Data then
        link[SOURCE].flit[i].word := (link[SOURCE].flit[i].word - n + WORD_SPACE) % WORD_SPACE;
      end;
    end;
  end;
  word_next := (word_next - n + WORD_SPACE) % WORD_SPACE;
end;

-- Block reset of one end (rst_n or LINK_RESET). The reset lasts longer
-- than the link flight time, so flits in flight toward this end are lost.
procedure block_reset(e : Side);
var
  p : Side;
begin
  p := partner(e);
  clear_end(e);
  link[p].count := 0;
  undefine link[p].flit;
  if e = SOURCE then
    renumber();
  end;
  if gaps < 2 then
    gaps := gaps + 1;
  end;
  pending[e] := false;
  if bringup[p].link_up & !bringup[p].restarted then
    pending[p] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Acknowledgment relay
-- ----------------------------------------------------------------------------

-- Head as seen in the core, capped so that every flit the partner may send
-- maps to a released reorder entry.
function relay_target(e : Side) : Seq;
begin
  if distance(core[e].release, receive[e].head) <= BUFFER - WINDOW then
    return receive[e].head;
  end;
  return add(core[e].release, BUFFER - WINDOW);
end;

-- ----------------------------------------------------------------------------
-- Transmit choice
-- ----------------------------------------------------------------------------

-- A stopped end sends link_up = 0 and heard = 0 until its link reset.
function sent_link_up(e : Side) : boolean;
begin
  return bringup[e].link_up & !bringup[e].restarted;
end;

function sent_heard(e : Side) : boolean;
begin
  return bringup[e].heard_down & !bringup[e].restarted;
end;

function data_allowed(e : Side) : boolean;
begin
  return bringup[e].link_up & bringup[e].partner_up & !bringup[e].restarted;
end;

-- Lowest clear bit in [ack_base, next_new), else SEQ_SPACE.
function resend_choice(e : Side) : Offset;
var
  s : Seq;
begin
  s := transmit[e].ack_base;
  while s != transmit[e].next_new do
    if !transmit[e].sent[s] then
      return s;
    end;
    s := add(s, 1);
  end;
  return SEQ_SPACE;
end;

function new_allowed(e : Side) : boolean;
begin
  return transmit[e].next_new != core[e].write
         & distance(transmit[e].ack_base, transmit[e].next_new) < WINDOW;
end;

function sends_nak(e : Side) : boolean;
begin
  return receive[e].naks_out.count > 0 & !transmit[e].nak_last;
end;

-- An idle flit that repeats the last flit still on the link changes
-- nothing at the receiver, so it is not sent.
function idle_repeats(e : Side) : boolean;
var
  last : Flit;
begin
  if link[e].count = 0 | sends_nak(e) then
    return false;
  end;
  if data_allowed(e) & (resend_choice(e) != SEQ_SPACE | new_allowed(e)) then
    return false;
  end;
  last := link[e].flit[link[e].count - 1];
  if last.kind != Idle | last.nak | last.link_up != sent_link_up(e) then
    return false;
  end;
  if sent_link_up(e) then
    return last.ack = transmit[e].ack_send;
  end;
  return last.heard = sent_heard(e);
end;

-- ----------------------------------------------------------------------------
-- Receive processing
-- ----------------------------------------------------------------------------

procedure accept_header(e : Side; f : Flit);
begin
  -- The message model applies a received NAK at once. The tracker
  -- pipeline model passes it through the NAK FIFO.
  if f.nak then
    if inside(f.ack, transmit[e].ack_base, transmit[e].next_new) then
      transmit[e].sent[f.ack] := false;
    end;
  else
    assert distance(receive[e].ack_target, f.ack) < HALF_SPACE "acknowledgment moved backwards";
    if ahead(f.ack, receive[e].ack_target) then
      assert distance(transmit[e].ack_base, f.ack) <= distance(transmit[e].ack_base, core[e].write)
        "acknowledgment of a flit never written";
      receive[e].ack_target := f.ack;
    end;
  end;
end;

procedure accept_data(e : Side; f : Flit);
var
  offset : Seq;
  s      : Seq;
begin
  offset := distance(receive[e].head, f.seq);
  if offset < WINDOW then
    if !receive[e].got[f.seq] then
      assert isundefined(receive[e].reorder[slot(f.seq)]) "reorder entry written before release";
      receive[e].reorder[slot(f.seq)] := f.word;
      receive[e].got[f.seq] := true;

      -- gap NAKs
      if distance(receive[e].head, receive[e].top) <= offset then
        s := receive[e].top;
        cover "gap NAK" s != f.seq;
        while s != f.seq do
          push(receive[e].naks_out, s);
          s := add(s, 1);
        end;
        receive[e].top := add(f.seq, 1);
      end;
    end;
  else
    assert offset >= SEQ_SPACE - BUFFER "data flit beyond the window";
  end;
end;

procedure accept_flit(e : Side; f : Flit);
begin
  accept_header(e, f);
  if f.kind = Data then
    accept_data(e, f);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset r : Budget do
  startstate "power on"
    for e : Side do
      clear_end(e);
      link[e].count := 0;
      undefine link[e].flit;
      pending[e] := false;
    end;
    budget := r;
    word_next := 1;
    gaps := 0;
  end;
end;

ruleset e : Side do

-- ----------------------------------------------------------------------------
-- Core domain
-- ----------------------------------------------------------------------------

  rule "packer writes a flit"
    e = SOURCE & distance(transmit[e].free_pub, core[e].write) < BUFFER
  ==>
  begin
    assert isundefined(core[e].replay[slot(core[e].write)]) "replay entry written before free";
    core[e].replay[slot(core[e].write)] := word_next;
    core[e].write := add(core[e].write, 1);
    word_next := (word_next + 1) % WORD_SPACE;
  end;

  rule "unpacker releases a flit"
    core[e].release != receive[e].head
  ==>
  var
    w : Word;
  begin
    assert !isundefined(receive[e].reorder[slot(core[e].release)]) "release of an empty reorder entry";
    w := receive[e].reorder[slot(core[e].release)];
    if w != 1 then
      cover "words lost at a restart" true;
      assert w >= 1 & w <= MAX_GAP & gaps > 0 "word delivered twice, out of order or lost";
      gaps := gaps - 1;
    end;
    undefine receive[e].reorder[slot(core[e].release)];
    core[e].release := add(core[e].release, 1);
    shift(w);
  end;

-- ----------------------------------------------------------------------------
-- Transmit domain
-- ----------------------------------------------------------------------------

  -- A walked Gray register and its two-stage sample in the other clock
  -- form one step here. The sample moves one step toward the walk's
  -- target, so it can hold every value that the walk passes.
  rule "transmit samples the relayed acknowledgment"
    transmit[e].ack_send != relay_target(e)
  ==>
  begin
    transmit[e].ack_send := add(transmit[e].ack_send, 1);
  end;

  -- The message model moves ack_base with its sample of the partner
  -- acknowledgment. The tracker pipeline model keeps them apart.
  rule "transmit samples the partner acknowledgment"
    transmit[e].ack_base != receive[e].ack_target
  ==>
  var
    s : Seq;
    d : Seq;
  begin
    s := transmit[e].ack_base;
    d := distance(s, receive[partner(e)].head);
    assert pending[e] | bringup[e].restarted | (d >= 1 & d <= BUFFER)
      "flit freed before the partner received it";
    transmit[e].sent[s] := false;
    transmit[e].ack_base := add(s, 1);
    if transmit[e].next_new = s then
      cover "acknowledgment passes next_new" true;
      transmit[e].next_new := transmit[e].ack_base;
    end;
  end;

  -- The published free pointer may stay behind ack_base while a replay
  -- read is in flight, which the message model allows at any time.
  rule "transmit publishes the free pointer"
    transmit[e].free_pub != transmit[e].ack_base
  ==>
  begin
    undefine core[e].replay[slot(transmit[e].free_pub)];
    transmit[e].free_pub := add(transmit[e].free_pub, 1);
  end;

  rule "replay timer expires"
    transmit[e].ack_base != transmit[e].next_new
    & transmit[e].sent[transmit[e].ack_base]
  ==>
  begin
    transmit[e].sent[transmit[e].ack_base] := false;
  end;

  rule "transmit sends a flit"
    link[e].count < LINK_DEPTH & !idle_repeats(e)
  ==>
  var
    f : Flit;
    s : Offset;
  begin
    f.kind := Idle;
    undefine f.seq;
    undefine f.word;
    if data_allowed(e) then
      s := resend_choice(e);
      if s = SEQ_SPACE & new_allowed(e) then
        s := transmit[e].next_new;
        transmit[e].next_new := add(transmit[e].next_new, 1);
      end;
      if s != SEQ_SPACE then
        assert !isundefined(core[e].replay[slot(s)]) "send from a freed replay entry";
        f.kind := Data;
        f.seq := s;
        f.word := core[e].replay[slot(s)];
        transmit[e].sent[s] := true;
      end;
    end;

    f.link_up := sent_link_up(e);
    if f.link_up then
      undefine f.heard;
    else
      f.heard := sent_heard(e);
    end;

    if sends_nak(e) then
      f.nak := true;
      pop(receive[e].naks_out, f.ack);
      transmit[e].nak_last := true;
    else
      f.nak := false;
      f.ack := transmit[e].ack_send;
      transmit[e].nak_last := false;
    end;

    link[e].flit[link[e].count] := f;
    link[e].count := link[e].count + 1;
  end;

-- ----------------------------------------------------------------------------
-- Receive domain
-- ----------------------------------------------------------------------------

  rule "receive takes a flit"
    link[partner(e)].count > 0
  ==>
  var
    f : Flit;
  begin
    f := link[partner(e)].flit[0];
    dequeue(link[partner(e)]);

    if bringup[e].restarted then
      -- dropped until the link reset

    elsif !bringup[e].link_up then
      -- Before link_up every partner flit may be older than this end's
      -- reset, so only a link_up = 0 header is believed.
      if !f.link_up then
        bringup[e].heard_down := true;
        if f.heard then
          bringup[e].link_up := true;
        end;
      elsif bringup[e].heard_down then
        bringup[e].link_up := true;
        bringup[e].partner_up := true;
        accept_flit(e, f);
      end;

    elsif !f.link_up then
      if bringup[e].partner_up | !f.heard then
        cover "partner restart detected" true;
        bringup[e].restarted := true;
        bringup[e].partner_up := false;
        pending[e] := false;
      end;

    else
      bringup[e].partner_up := true;
      accept_flit(e, f);
    end;
  end;

  rule "head advances"
    receive[e].got[receive[e].head]
  ==>
  var
    old : Seq;
  begin
    old := receive[e].head;
    receive[e].got[old] := false;
    receive[e].head := add(old, 1);
    if receive[e].top = old then
      receive[e].top := receive[e].head;
    end;
    if !receive[e].got[receive[e].head] & receive[e].top != receive[e].head then
      cover "head NAK" true;
      push(receive[e].naks_out, receive[e].head);
    end;
  end;

  rule "NAK retry timer expires"
    !receive[e].got[receive[e].head] & receive[e].top != receive[e].head
  ==>
  begin
    push(receive[e].naks_out, receive[e].head);
  end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

  rule "link loses a flit"
    link[e].count > 0
  ==>
  begin
    dequeue(link[e]);
  end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

  rule "transmit domain reset"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    for s : Seq do transmit[e].sent[s] := false; end;
    transmit[e].ack_base := transmit[e].free_pub;
    if distance(transmit[e].ack_base, core[e].write) < WINDOW then
      transmit[e].next_new := core[e].write;
    else
      transmit[e].next_new := add(transmit[e].ack_base, WINDOW);
    end;
    transmit[e].nak_last := false;
    cover "transmit reset below flits the partner holds"
      distance(transmit[e].ack_base, receive[partner(e)].head)
      > distance(transmit[e].ack_base, transmit[e].next_new);
  end;

  rule "receive domain reset"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    cover "receive reset forgets a received flit"
      exists s : Seq do receive[e].got[s] end;
    for s : Seq do
      if receive[e].got[s] then
        undefine receive[e].reorder[slot(s)];
        receive[e].got[s] := false;
      end;
    end;
    receive[e].top := receive[e].head;
    bringup[e].partner_up := false;
  end;

  rule "block reset of one end"
    budget > 0
  ==>
  begin
    budget := budget - 1;
    block_reset(e);
  end;

  rule "link reset after a partner restart"
    bringup[e].restarted
  ==>
  begin
    block_reset(e);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "more than WINDOW flits outstanding"
  forall e : Side do
    distance(transmit[e].ack_base, transmit[e].next_new) <= WINDOW
  end;

-- From every state a state can be reached in which a partner restart has
-- been detected, both ends are up again and every word written has been
-- acknowledged and delivered.
liveness "restart detected and every written word delivered"
  forall e : Side do
    !pending[e] & bringup[e].link_up & bringup[e].partner_up & !bringup[e].restarted
  end
  & transmit[SOURCE].ack_base = core[SOURCE].write
  & word_next = 1;
