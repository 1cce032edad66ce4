-- SETUP handling of the hub link in release 1.1, between host, hub link and hub controller

const
  SETUPS : 3;
  OUTS   : 2;
  SLOTS  : 3;

  -- Design choices, with the design's value set below.
  --   SLOTS: SETUP slots beside buffer 0
  --   LAND_IN_PENDING: a SETUP data packet is received into the pending slot when there is one
  --   DROP_OUT_WITH_SETUP: a superseded SETUP takes the OUT frame acknowledged after it along
  --   OUT_BEFORE_PENDING: an OUT frame acknowledged before the pending SETUP goes out ahead of it
  --   KEEP_SHOWN: a new SETUP never drops the shown one
  --   DROP_REPEAT: OUT data that repeats the last accepted toggle is acknowledged and dropped
  --   SETUP_SETS_TOGGLE: an accepted SETUP sets the expected OUT toggle to DATA1
  --   IN_DISCARD: an endpoint 0 frame begun before the latest SETUP was taken is discarded
  --   DISCARD_FREES: a discarded frame frees buffer 1 (false: it stays, and INs get NAK)
  --   IN_NAK_OUTSTANDING: an IN to endpoint 0 gets NAK while a SETUP is outstanding
  --   CONTROLLER_ANSWERS_LATEST: the controller never begins a frame for a SETUP once it
  --   has taken a later one (a duty of the controller, not a choice of the block)
  -- make model reruns each rejected alternative and expects the failure given:
  --   counterexample SLOTS 2 good SETUP to endpoint 0 not acknowledged
  --   counterexample LAND_IN_PENDING true invariant "an idle link has delivered the latest SETUP" failed
  --   counterexample DROP_OUT_WITH_SETUP false controller took an OUT frame of another transfer
  --   counterexample OUT_BEFORE_PENDING false OUT frame of a shown SETUP left behind the next SETUP
  --   counterexample KEEP_SHOWN false invariant "hc_out_valid is never withdrawn" failed
  --   counterexample DROP_REPEAT false OUT frame delivered twice or out of order
  --   counterexample SETUP_SETS_TOGGLE false new OUT data dropped as a repeat
  --   counterexample IN_DISCARD false stale endpoint 0 response sent to the host
  --   counterexample DISCARD_FREES false deadlock
  --   counterexample CONTROLLER_ANSWERS_LATEST false stale endpoint 0 response sent to the host
  LAND_IN_PENDING           : false;
  DROP_OUT_WITH_SETUP       : true;
  OUT_BEFORE_PENDING        : true;
  KEEP_SHOWN                : true;
  DROP_REPEAT               : true;
  SETUP_SETS_TOGGLE         : true;
  IN_DISCARD                : true;
  DISCARD_FREES             : true;
  IN_NAK_OUTSTANDING        : true;
  CONTROLLER_ANSWERS_LATEST : true;

type
  -- Ghost numbers, 0 for none. The hub numbers SETUPs in the order it accepts
  -- them, so a resent copy gets a number of its own. The host numbers its
  -- transfers and its OUT data packets.
  SetupId   : 0..SETUPS;
  Transfer  : 0..SETUPS;
  OutId     : 0..OUTS;
  OutNumber : 1..OUTS;
  Bit       : 0..1;

  HostPhase : enum { H_IDLE, H_SETUP_DATA, H_SETUP, H_TRANSFER };
  Frame     : enum { F_NONE, F_SETUP, F_OUT };
  InBuffer  : enum { B_FREE, B_RECEIVING, B_FULL, B_SENT };

  Host : record
    phase    : HostPhase;
    transfer : Transfer;
    sent     : 0..SETUPS;
    response : boolean;
    toggle   : Bit;
    outs     : OutId;
    sending  : boolean;
  end;

  Link : record
    -- SETUP slots
    landing          : boolean;
    landing_transfer : Transfer;
    pending          : SetupId;
    shown            : Frame;
    shown_setup      : SetupId;

    -- buffer 0 and the OUT toggle
    out_full  : boolean;
    out_after : boolean;
    out_for   : SetupId;
    out_id    : OutId;
    expected  : Bit;
    stored    : OutId;

    -- buffer 1
    in_state : InBuffer;
    in_for   : SetupId;
    in_stale : boolean;
  end;

  Controller : record
    taken    : SetupId;
    answered : boolean;
    older    : SetupId;
    last_out : OutId;
  end;

var
  host       : Host;
  link       : Link;
  controller : Controller;

  -- ghosts
  accepted      : SetupId;
  transfer_of   : array [SetupId] of Transfer;
  out_acked_for : array [OutNumber] of SetupId;
  valid         : Frame;
  valid_setup   : SetupId;

  -- Packets may be lost or damaged and the host may abort while lossy. Once the
  -- host settles it stays settled, so the liveness check asks for progress
  -- without any further loss, new SETUP or abort.
  lossy : boolean;

-- functions

function outstanding() : boolean;
begin
  return link.pending != 0 | link.shown = F_SETUP;
end;

function slots_held() : 0..2;
var n : 0..2;
begin
  n := 0;
  if link.pending != 0 then n := n + 1; endif;
  if link.shown = F_SETUP then n := n + 1; endif;
  return n;
end;

function link_idle() : boolean;
begin
  return !link.landing & link.pending = 0 & link.shown = F_NONE & !link.out_full;
end;

procedure free_buffer_1();
begin
  link.in_state := B_FREE;
  undefine link.in_for;
  undefine link.in_stale;
end;

procedure empty_buffer_0();
begin
  link.out_full := false;
  undefine link.out_after;
  undefine link.out_for;
  undefine link.out_id;
end;

procedure start();
begin
  host.phase := H_IDLE;
  host.transfer := 0;
  host.sent := 0;
  undefine host.response;
  undefine host.toggle;
  host.outs := 0;
  host.sending := false;

  link.landing := false;
  undefine link.landing_transfer;
  link.pending := 0;
  link.shown := F_NONE;
  undefine link.shown_setup;
  empty_buffer_0();
  link.expected := 0;
  link.stored := 0;
  free_buffer_1();

  controller.taken := 0;
  undefine controller.answered;
  controller.older := 0;
  controller.last_out := 0;

  accepted := 0;
  undefine transfer_of;
  for o : OutNumber do
    out_acked_for[o] := 0;
  endfor;
  valid := F_NONE;
  undefine valid_setup;
  lossy := true;
end;

-- hub link

-- The arbiter shows the next frame a few cycles after hc_out is free. The
-- model shows it in the same step: a host packet that lands in between has the
-- same effect as one that lands before the controller takes the last byte.
procedure show_next();
begin
  if link.shown = F_NONE then
    if link.out_full & !link.out_after & (OUT_BEFORE_PENDING | link.pending = 0) then
      if link.pending != 0 then
        cover "OUT frame goes ahead of the pending SETUP" true;
      endif;
      link.shown := F_OUT;
    elsif link.pending != 0 then
      link.shown := F_SETUP;
      link.shown_setup := link.pending;
      link.pending := 0;
      if link.out_full then
        link.out_after := false;
      endif;
    elsif link.out_full then
      link.shown := F_OUT;
    endif;
    -- hc_out_valid rises only from low
    if valid = F_NONE then
      valid := link.shown;
      if link.shown = F_SETUP then
        valid_setup := link.shown_setup;
      endif;
    endif;
  endif;
end;

procedure setup_data_starts();
begin
  undefine link.landing_transfer;
  if LAND_IN_PENDING & link.pending != 0 then
    link.pending := 0;
    link.landing := true;
  elsif slots_held() < SLOTS then
    cover "SETUP data lands while two slots hold SETUPs" slots_held() = 2;
    link.landing := true;
  else
    link.landing := false;
  endif;
  if link.landing then
    link.landing_transfer := host.transfer;
  endif;
end;

procedure accept_setup();
begin
  accepted := accepted + 1;
  transfer_of[accepted] := link.landing_transfer;

  -- supersession
  if link.pending != 0 then
    cover "pending SETUP superseded" true;
    if link.shown = F_SETUP then
      cover "pending SETUP superseded while another is shown" true;
    endif;
    if link.out_full & link.out_after & DROP_OUT_WITH_SETUP then
      cover "OUT frame dropped with its SETUP" true;
      empty_buffer_0();
    endif;
  endif;
  if link.shown = F_SETUP & !KEEP_SHOWN then
    link.shown := F_NONE;
    undefine link.shown_setup;
  endif;
  link.pending := accepted;
  if link.out_full then
    link.out_after := false;
  endif;
  link.landing := false;
  undefine link.landing_transfer;
  if SETUP_SETS_TOGGLE then
    link.expected := 1;
  endif;

  -- abort on the IN side
  if IN_DISCARD & link.in_state != B_FREE then
    link.in_stale := true;
    if link.in_state != B_RECEIVING & DISCARD_FREES then
      cover "stored response discarded by a new SETUP" true;
      free_buffer_1();
    endif;
  endif;

  show_next();
end;

-- host

rule "host settles"
  lossy
==>
  lossy := false;
end;

-- A SETUP lost whole, or sent to another endpoint, leaves no trace in the hub
-- link, so only SETUPs whose data packet starts to arrive are sent.
ruleset retry : boolean do
  rule "host sends a SETUP"
    host.sent < SETUPS & host.phase != H_SETUP_DATA
    & (retry -> host.phase = H_SETUP) & (!retry -> lossy)
  ==>
    host.sent := host.sent + 1;
    if !retry then
      host.transfer := host.transfer + 1;
    endif;
    host.phase := H_SETUP_DATA;
    undefine host.response;
    undefine host.toggle;
    host.sending := false;
    setup_data_starts();
  end;
end;

-- outcome 0: good, ACK arrives; 1: good, ACK lost; 2: bad CRC16 or lost end
ruleset outcome : 0..2 do
  rule "SETUP data packet ends"
    host.phase = H_SETUP_DATA & (lossy | outcome = 0)
  ==>
    if outcome = 2 then
      if link.landing then
        cover "bad SETUP dropped while two slots hold SETUPs" slots_held() = 2;
      endif;
      link.landing := false;
      undefine link.landing_transfer;
      host.phase := H_SETUP;
    else
      assert link.landing "good SETUP to endpoint 0 not acknowledged";
      accept_setup();
      if outcome = 0 then
        host.phase := H_TRANSFER;
        host.response := false;
        host.toggle := 1;
      else
        host.phase := H_SETUP;
      endif;
    endif;
  end;
end;

rule "host gives up its transfer"
  (host.phase = H_SETUP & (lossy | host.sent = SETUPS)) | (host.phase = H_TRANSFER & lossy)
==>
  cover "host gives up a transfer" true;
  host.phase := H_IDLE;
  undefine host.response;
  undefine host.toggle;
  host.sending := false;
end;

-- An OUT data packet lost on the way leaves no trace, so only packets that
-- arrive are sent. Their answer (ACK or NAK) can be lost.
ruleset answer_lost : boolean do
  rule "host sends OUT data"
    host.phase = H_TRANSFER & (host.sending | host.outs < OUTS) & (lossy | !answer_lost)
  ==>
  var acked : boolean;
  begin
    if !host.sending then
      host.outs := host.outs + 1;
      host.sending := true;
    endif;

    if link.out_full then
      cover "OUT NAKed while buffer 0 is full" true;
      acked := false;
    elsif link.expected != host.toggle & DROP_REPEAT then
      cover "repeated OUT acknowledged and dropped" true;
      assert link.stored = host.outs "new OUT data dropped as a repeat";
      acked := true;
    else
      link.out_full := true;
      link.out_after := link.pending != 0;
      link.out_for := accepted;
      link.out_id := host.outs;
      link.stored := host.outs;
      out_acked_for[host.outs] := accepted;
      link.expected := 1 - link.expected;
      acked := true;
      show_next();
    endif;

    if acked & !answer_lost then
      host.sending := false;
      host.toggle := 1 - host.toggle;
    endif;
  end;
end;

-- loss 1: the data packet is lost; 2: the host's ACK is lost
ruleset loss : 0..2 do
  rule "host sends IN to endpoint 0"
    host.phase = H_TRANSFER & !host.response & (lossy | loss = 0)
  ==>
    if IN_NAK_OUTSTANDING & outstanding() then
      cover "IN NAKed while a SETUP is outstanding" link.in_state != B_FREE;
    elsif (link.in_state = B_FULL | link.in_state = B_SENT) & !link.in_stale then
      link.in_state := B_SENT;
      if loss != 1 then
        assert transfer_of[link.in_for] = host.transfer "stale endpoint 0 response sent to the host";
        host.response := true;
        if loss = 0 then
          free_buffer_1();
        endif;
      endif;
    endif;
  end;
end;

rule "host ends its transfer"
  host.phase = H_TRANSFER & host.response & !host.sending
==>
  host.phase := H_IDLE;
  undefine host.response;
  undefine host.toggle;
end;

-- hub controller

-- The controller takes a frame whenever it likes, so it can hold
-- hc_out_ready low across any number of host transactions.
rule "controller takes the frame on hc_out"
  link.shown != F_NONE
==>
  if link.shown = F_SETUP then
    assert link.shown_setup > controller.taken "SETUP delivered twice or out of order";
    assert forall o : OutNumber do
        (out_acked_for[o] != 0 & out_acked_for[o] = controller.taken) -> o <= controller.last_out
      endforall "OUT frame of a shown SETUP left behind the next SETUP";
    if controller.taken != 0 then
      if transfer_of[controller.taken] = transfer_of[link.shown_setup] then
        cover "resent SETUP delivered again" true;
      endif;
      if !CONTROLLER_ANSWERS_LATEST & !controller.answered then
        controller.older := controller.taken;
      endif;
    endif;
    controller.taken := link.shown_setup;
    controller.answered := false;
    undefine link.shown_setup;
  else
    assert link.out_for = controller.taken "controller took an OUT frame of another transfer";
    assert link.out_id > controller.last_out "OUT frame delivered twice or out of order";
    controller.last_out := link.out_id;
    empty_buffer_0();
  endif;
  link.shown := F_NONE;
  valid := F_NONE;
  undefine valid_setup;
  show_next();
end;

ruleset older : boolean do
  rule "controller begins a response on hc_in"
    link.in_state = B_FREE
    & (older -> controller.older != 0)
    & (!older -> controller.taken != 0 & !controller.answered)
  ==>
    link.in_state := B_RECEIVING;
    if older then
      link.in_for := controller.older;
      controller.older := 0;
    else
      link.in_for := controller.taken;
      controller.answered := true;
    endif;
    link.in_stale := IN_DISCARD & outstanding();
    if link.in_stale then
      cover "response begun while a SETUP is outstanding" true;
    endif;
  end;
end;

rule "controller ends the response"
  link.in_state = B_RECEIVING
==>
  if link.in_stale & DISCARD_FREES then
    cover "response discarded at its last byte" true;
    free_buffer_1();
  else
    link.in_state := B_FULL;
  endif;
end;

-- The run is over once the host has nothing left to do and hc_out is drained.
-- Starting again keeps the verifier from taking the end for a deadlock.
rule "run ends"
  host.phase = H_IDLE & link_idle() & link.in_state != B_RECEIVING
==>
  cover "run ends with every SETUP sent" host.sent = SETUPS;
  start();
end;

startstate "reset"
begin
  start();
end;

-- properties

invariant "hc_out_valid is never withdrawn"
  valid = link.shown & (valid = F_SETUP -> valid_setup = link.shown_setup);

invariant "an idle link has delivered the latest SETUP"
  link_idle() -> controller.taken = accepted;

invariant "an idle link has delivered the OUT frames of the latest SETUP"
  link_idle() ->
    forall o : OutNumber do
      (out_acked_for[o] != 0 & out_acked_for[o] = accepted) -> o <= controller.last_out
    endforall;

liveness "the host finishes and hc_out drains"
  !lossy & host.phase = H_IDLE & link_idle();
