-- Link protocol between router A and its neighbour B, with memory behind B

const
  DEPTH: 2;
  SLOTS: 2;
  INJECT: 2;
  PENDING: 2;
  WIRE: 6;

  -- Deliberate bug for the failing run of make model-bugs. When set, an output
  -- forgets that the packet it owns was cut and sends its remaining flits once
  -- the fence lifts.
  LOSE_CUT_PACKET: false;

  REQUESTS: 4;
  DISTURBANCES: 2;

type
  Source: scalarset(2);
  Slot: 0..SLOTS-1;
  Credits: 0..DEPTH;

  VirtualChannel: enum { RequestVc, ResponseVc };
  Opcode: enum { ReadRequest, WriteRequest, ReadResponse, WriteAck };

  Flit: record
    vc: VirtualChannel;
    head: boolean;
    tail: boolean;
    poison: boolean;
    opcode: Opcode;
    src: Source;
    slot: Slot;
  end;

  Buffer: record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of Flit;
  end;

  SourceQueue: record
    count: 0..INJECT;
    item: array [0..INJECT-1] of Flit;
  end;

  -- Flits, credits and up pass the same pipeline stages in the RTL, so one
  -- ordered wire per direction carries all three.
  MessageKind: enum { FlitMessage, CreditMessage, UpFall, UpRise };
  Message: record
    kind: MessageKind;
    flit: Flit;
  end;

  Wire: record
    count: 0..WIRE;
    item: array [0..WIRE-1] of Message;
  end;

  TransactionState: enum { Free, Outstanding, Lost };
  Transaction: record
    state: TransactionState;
    write: boolean;
    reached: boolean;
  end;

  Response: record
    src: Source;
    slot: Slot;
    write: boolean;
  end;

var
  disturbances: 0..DISTURBANCES;
  issued: 0..REQUESTS;
  finished: boolean;

  -- Sources and their transactions
  transaction: array [Source] of array [Slot] of Transaction;
  oldest: array [Source] of Slot;
  inject: array [Source] of SourceQueue;

  -- Router A request output toward B
  txCredits: Credits;
  txOwner: Source;
  txCut: boolean;
  txOpen: boolean;
  txOpenSrc: Source;
  txOpenSlot: Slot;
  txUp: boolean;
  txFenced: boolean;

  -- Router A response input from B
  rxBuffer: Buffer;
  rxArriving: boolean;
  rxForwarded: boolean;
  rxForwardSrc: Source;
  rxForwardSlot: Slot;

  -- Wires
  forward: Wire;
  backward: Wire;

  -- Neighbour B and the memory behind it
  neighbourUp: boolean;
  inBuffer: Buffer;
  inArriving: boolean;
  inArrivingSrc: Source;
  inArrivingSlot: Slot;
  inFenced: boolean;
  inDropping: boolean;
  outCredits: Credits;
  memoryOpen: boolean;
  memoryOpenSrc: Source;
  memoryOpenSlot: Slot;
  memoryOpenWrite: boolean;
  pending: array [0..PENDING-1] of Response;
  pendingCount: 0..PENDING;
  pendingHeadSent: boolean;

-- Queue helpers

procedure Send(var wire: Wire; kind: MessageKind; flit: Flit);
begin
  assert wire.count < WIRE "wire holds more than its bound";
  wire.item[wire.count].kind := kind;
  if kind = FlitMessage then
    wire.item[wire.count].flit := flit;
  else
    undefine wire.item[wire.count].flit;
  end;
  wire.count := wire.count + 1;
end;

procedure SendSignal(var wire: Wire; kind: MessageKind);
var none: Flit;
begin
  undefine none;
  Send(wire, kind, none);
end;

procedure PopWire(var wire: Wire);
begin
  for i := 0 to WIRE-2 do
    wire.item[i] := wire.item[i+1];
  end;
  undefine wire.item[WIRE-1];
  wire.count := wire.count - 1;
end;

procedure Push(var buffer: Buffer; flit: Flit);
begin
  assert buffer.count < DEPTH "flit arrived at a full buffer";
  buffer.item[buffer.count] := flit;
  buffer.count := buffer.count + 1;
end;

procedure Pop(var buffer: Buffer);
begin
  for i := 0 to DEPTH-2 do
    buffer.item[i] := buffer.item[i+1];
  end;
  undefine buffer.item[DEPTH-1];
  buffer.count := buffer.count - 1;
end;

procedure PopInject(s: Source);
begin
  for i := 0 to INJECT-2 do
    inject[s].item[i] := inject[s].item[i+1];
  end;
  undefine inject[s].item[INJECT-1];
  inject[s].count := inject[s].count - 1;
end;

-- Transaction bookkeeping

function Other(k: Slot): Slot;
begin
  return SLOTS - 1 - k;
end;

-- True when the other slot of source s holds a transaction issued before k
function OlderLive(s: Source; k: Slot): boolean;
begin
  return !isundefined(oldest[s]) & oldest[s] != k
         & transaction[s][Other(k)].state = Outstanding;
end;

procedure Retire(s: Source; k: Slot);
begin
  undefine transaction[s][k].write;
  undefine transaction[s][k].reached;
  transaction[s][k].state := Free;
  if oldest[s] = k then
    if transaction[s][Other(k)].state = Free then
      undefine oldest[s];
    else
      oldest[s] := Other(k);
    end;
  end;
end;

procedure MarkLost(s: Source; k: Slot);
begin
  if transaction[s][k].state = Outstanding then
    transaction[s][k].state := Lost;
  end;
end;

function Carries(flit: Flit; s: Source; k: Slot): boolean;
begin
  return flit.src = s & flit.slot = k;
end;

-- Oracle used in place of the adapter's time-out: true while any flit or
-- state of transaction (s, k) is still somewhere in the model.
function InFlight(s: Source; k: Slot): boolean;
begin
  for i := 0 to INJECT-1 do
    if i < inject[s].count & Carries(inject[s].item[i], s, k) then return true; end;
  end;
  for i := 0 to WIRE-1 do
    if i < forward.count & forward.item[i].kind = FlitMessage
       & Carries(forward.item[i].flit, s, k) then return true; end;
    if i < backward.count & backward.item[i].kind = FlitMessage
       & Carries(backward.item[i].flit, s, k) then return true; end;
  end;
  for i := 0 to DEPTH-1 do
    if i < inBuffer.count & Carries(inBuffer.item[i], s, k) then return true; end;
    if i < rxBuffer.count & Carries(rxBuffer.item[i], s, k) then return true; end;
  end;
  for i := 0 to PENDING-1 do
    if i < pendingCount & pending[i].src = s & pending[i].slot = k then return true; end;
  end;
  if memoryOpen & memoryOpenSrc = s & memoryOpenSlot = k then return true; end;
  if txOpen & txOpenSrc = s & txOpenSlot = k then return true; end;
  if rxForwarded & rxForwardSrc = s & rxForwardSlot = k then return true; end;
  return false;
end;

-- Memory behind B

procedure MemoryAnswer(s: Source; k: Slot; write: boolean);
begin
  assert pendingCount < PENDING "memory accepted a request without room for its response";
  pending[pendingCount].src := s;
  pending[pendingCount].slot := k;
  pending[pendingCount].write := write;
  pendingCount := pendingCount + 1;
end;

procedure MemoryTake(flit: Flit);
begin
  if flit.head then
    assert transaction[flit.src][flit.slot].state = Outstanding
      "memory got a request of no outstanding transaction";
    assert !OlderLive(flit.src, flit.slot) | transaction[flit.src][Other(flit.slot)].reached
      "request overtook an older one from the same source";
    assert !memoryOpen "request head inside an open request";
    transaction[flit.src][flit.slot].reached := true;
    if flit.tail then
      MemoryAnswer(flit.src, flit.slot, flit.opcode = WriteRequest);
    else
      memoryOpen := true;
      memoryOpenSrc := flit.src;
      memoryOpenSlot := flit.slot;
      memoryOpenWrite := flit.opcode = WriteRequest;
    end;
  else
    assert memoryOpen & memoryOpenSrc = flit.src & memoryOpenSlot = flit.slot
      "request data flit does not belong to the open request";
    if flit.tail then
      MemoryAnswer(memoryOpenSrc, memoryOpenSlot, memoryOpenWrite);
      memoryOpen := false;
      undefine memoryOpenSrc;
      undefine memoryOpenSlot;
      undefine memoryOpenWrite;
    end;
  end;
end;

procedure MemoryClosePoisoned();
begin
  MemoryAnswer(memoryOpenSrc, memoryOpenSlot, memoryOpenWrite);
  memoryOpen := false;
  undefine memoryOpenSrc;
  undefine memoryOpenSlot;
  undefine memoryOpenWrite;
end;

-- Source side of a response

procedure Deliver(flit: Flit);
begin
  alias t: transaction[flit.src][flit.slot] do
    if flit.head then
      assert t.state = Outstanding "response for no outstanding transaction";
      assert !OlderLive(flit.src, flit.slot) "response overtook an older one from the same source";
      assert (flit.opcode = WriteAck) = t.write "response opcode does not match its request";
    end;
    if flit.tail then
      Retire(flit.src, flit.slot);
    end;
  end;
end;

startstate
begin
  disturbances := 0;
  issued := 0;
  finished := false;

  for s: Source do
    for k: Slot do
      transaction[s][k].state := Free;
      undefine transaction[s][k].write;
      undefine transaction[s][k].reached;
    end;
    undefine oldest[s];
    inject[s].count := 0;
    undefine inject[s].item;
  end;

  txCredits := DEPTH;
  undefine txOwner;
  txCut := false;
  txOpen := false;
  undefine txOpenSrc;
  undefine txOpenSlot;
  txUp := true;
  txFenced := false;

  rxBuffer.count := 0;
  undefine rxBuffer.item;
  rxArriving := false;
  rxForwarded := false;
  undefine rxForwardSrc;
  undefine rxForwardSlot;

  forward.count := 0;
  undefine forward.item;
  backward.count := 0;
  undefine backward.item;

  neighbourUp := true;
  inBuffer.count := 0;
  undefine inBuffer.item;
  inArriving := false;
  undefine inArrivingSrc;
  undefine inArrivingSlot;
  inFenced := false;
  inDropping := false;
  outCredits := DEPTH;
  memoryOpen := false;
  undefine memoryOpenSrc;
  undefine memoryOpenSlot;
  undefine memoryOpenWrite;
  undefine pending;
  pendingCount := 0;
  pendingHeadSent := false;
end;

-- Sources

ruleset s: Source; k: Slot; write: boolean do
  rule "source issues a request"
    transaction[s][k].state = Free & issued < REQUESTS
    & inject[s].count + (write ? 2 : 1) <= INJECT
  ==>
  var flit: Flit;
  begin
    issued := issued + 1;
    transaction[s][k].state := Outstanding;
    transaction[s][k].write := write;
    transaction[s][k].reached := false;
    if isundefined(oldest[s]) then
      oldest[s] := k;
    end;

    flit.vc := RequestVc;
    flit.head := true;
    flit.tail := !write;
    flit.poison := false;
    flit.opcode := write ? WriteRequest : ReadRequest;
    flit.src := s;
    flit.slot := k;
    inject[s].item[inject[s].count] := flit;
    inject[s].count := inject[s].count + 1;

    if write then
      flit.head := false;
      flit.tail := true;
      undefine flit.opcode;
      inject[s].item[inject[s].count] := flit;
      inject[s].count := inject[s].count + 1;
    end;
  end;
end;

ruleset s: Source; k: Slot do
  rule "adapter times out a lost transaction"
    transaction[s][k].state = Lost & !InFlight(s, k)
  ==>
  begin
    Retire(s, k);
  end;
end;

-- Router A request output

ruleset s: Source do
  rule "A switches a request flit"
    inject[s].count > 0
    & (inject[s].item[0].head
         -> (isundefined(txOwner) & (txFenced | !txUp | (!txOpen & txCredits > 0))))
    & (!inject[s].item[0].head
         -> (txOwner = s & (txFenced | !txUp | (txCut & !LOSE_CUT_PACKET) | txCredits > 0)))
  ==>
  var flit: Flit;
      drop: boolean;
  begin
    flit := inject[s].item[0];
    PopInject(s);

    drop := txFenced | !txUp;
    if !flit.head & txCut & !LOSE_CUT_PACKET then
      drop := true;
    end;

    if drop then
      if flit.head then
        MarkLost(s, flit.slot);
      end;
      txCut := !flit.tail;
    else
      Send(forward, FlitMessage, flit);
      txCredits := txCredits - 1;
      if flit.head then
        txOpen := true;
        txOpenSrc := s;
        txOpenSlot := flit.slot;
      end;
      if flit.tail then
        txOpen := false;
        undefine txOpenSrc;
        undefine txOpenSlot;
      end;
    end;

    if flit.tail then
      undefine txOwner;
      txCut := false;
    elsif flit.head then
      txOwner := s;
    end;
  end;
end;

-- A packet that was cut while the receiver stayed up is still open there, so
-- the output closes it with a poisoned tail as soon as it has a credit.
rule "A closes a cut packet with a poisoned tail"
  txOpen & txUp & txCredits > 0 & (isundefined(txOwner) | txCut)
==>
var flit: Flit;
begin
  flit.vc := RequestVc;
  flit.head := false;
  flit.tail := true;
  flit.poison := true;
  undefine flit.opcode;
  flit.src := txOpenSrc;
  flit.slot := txOpenSlot;
  Send(forward, FlitMessage, flit);
  txCredits := txCredits - 1;
  txOpen := false;
  undefine txOpenSrc;
  undefine txOpenSlot;
end;

rule "A output fences itself after a credit time-out"
  !txFenced & disturbances < DISTURBANCES & txUp & txCredits = 0
  & exists s: Source do inject[s].count > 0 end
==>
begin
  txFenced := true;
  disturbances := disturbances + 1;
end;

rule "configuration fences A output"
  !txFenced & disturbances < DISTURBANCES
==>
begin
  txFenced := true;
  disturbances := disturbances + 1;
end;

rule "configuration lifts the fence of A output"
  txFenced
==>
begin
  txFenced := false;
end;

-- Router A receives from B

rule "A takes a message from B"
  backward.count > 0
==>
var message: Message;
begin
  message := backward.item[0];
  PopWire(backward);

  switch message.kind
  case CreditMessage:
    if txUp then
      assert txCredits < DEPTH "credit returned beyond the buffer depth";
      txCredits := txCredits + 1;
    end;

  case UpFall:
    txUp := false;
    txOpen := false;
    if !isundefined(txOwner) & !LOSE_CUT_PACKET then
      txCut := true;
    end;
    undefine txOpenSrc;
    undefine txOpenSlot;

    -- The neighbour restarts with full credits toward us, so the input
    -- empties its buffer without returning credits.
    if rxForwarded then
      for s: Source do
        for k: Slot do
          if rxForwardSrc = s & rxForwardSlot = k then
            Retire(s, k);
          end;
        end;
      end;
      rxForwarded := false;
      undefine rxForwardSrc;
      undefine rxForwardSlot;
    end;
    for i := 0 to DEPTH-1 do
      if i < rxBuffer.count & rxBuffer.item[i].head then
        MarkLost(rxBuffer.item[i].src, rxBuffer.item[i].slot);
      end;
    end;
    rxBuffer.count := 0;
    undefine rxBuffer.item;
    rxArriving := false;

  case UpRise:
    assert !txUp "up rose twice";
    txUp := true;
    txCredits := DEPTH;

  case FlitMessage:
    assert txUp "flit from a neighbour in reset";
    assert message.flit.vc = ResponseVc "request flit on the response link";
    if message.flit.head then
      assert !rxArriving "response head inside an open response";
    else
      assert rxArriving "response data flit without a head";
    end;
    rxArriving := !message.flit.tail;
    Push(rxBuffer, message.flit);
  end;
end;

rule "A forwards a response flit to its source"
  rxBuffer.count > 0
==>
var flit: Flit;
begin
  flit := rxBuffer.item[0];
  Pop(rxBuffer);

  if flit.head then
    assert !rxForwarded "response head while the source output is owned";
  else
    assert rxForwarded & rxForwardSrc = flit.src & rxForwardSlot = flit.slot
      "response data flit does not belong to the owned packet";
  end;
  Deliver(flit);
  if flit.tail then
    rxForwarded := false;
    undefine rxForwardSrc;
    undefine rxForwardSlot;
  elsif flit.head then
    rxForwarded := true;
    rxForwardSrc := flit.src;
    rxForwardSlot := flit.slot;
  end;

  SendSignal(forward, CreditMessage);
end;

-- Neighbour B receives from A

rule "B takes a message from A"
  forward.count > 0
==>
var message: Message;
    drop: boolean;
begin
  message := forward.item[0];
  PopWire(forward);

  if message.kind = CreditMessage then
    if neighbourUp then
      assert outCredits < DEPTH "credit returned beyond the buffer depth";
      outCredits := outCredits + 1;
    end;
  else
    assert message.kind = FlitMessage "up bit on the forward wire";
    alias flit: message.flit do
      if !neighbourUp then
        if flit.head then
          MarkLost(flit.src, flit.slot);
        end;
      else
        assert flit.vc = RequestVc "response flit on the request link";
        if flit.head then
          assert !inArriving "request head inside an open request";
          inArrivingSrc := flit.src;
          inArrivingSlot := flit.slot;
        else
          assert inArriving & inArrivingSrc = flit.src & inArrivingSlot = flit.slot
            "request data flit does not belong to the open request";
        end;
        inArriving := !flit.tail;
        if flit.tail then
          undefine inArrivingSrc;
          undefine inArrivingSlot;
        end;

        drop := inFenced | inDropping;
        if drop then
          if flit.head then
            MarkLost(flit.src, flit.slot);
          end;
          inDropping := !flit.tail;
          SendSignal(backward, CreditMessage);
        else
          Push(inBuffer, flit);
        end;
      end;
    end;
  end;
end;

rule "B forwards a request flit to memory"
  neighbourUp & inBuffer.count > 0
  & (inBuffer.item[0].head -> pendingCount + (memoryOpen ? 1 : 0) < PENDING)
==>
begin
  MemoryTake(inBuffer.item[0]);
  Pop(inBuffer);
  SendSignal(backward, CreditMessage);
end;

rule "memory sends a response flit"
  neighbourUp & pendingCount > 0 & outCredits > 0
==>
var flit: Flit;
begin
  flit.vc := ResponseVc;
  flit.poison := false;
  flit.src := pending[0].src;
  flit.slot := pending[0].slot;
  if pending[0].write then
    flit.head := true;
    flit.tail := true;
    flit.opcode := WriteAck;
  elsif !pendingHeadSent then
    flit.head := true;
    flit.tail := false;
    flit.opcode := ReadResponse;
  else
    flit.head := false;
    flit.tail := true;
    undefine flit.opcode;
  end;
  Send(backward, FlitMessage, flit);
  outCredits := outCredits - 1;

  if flit.tail then
    for i := 0 to PENDING-2 do
      pending[i] := pending[i+1];
    end;
    undefine pending[PENDING-1];
    pendingCount := pendingCount - 1;
    pendingHeadSent := false;
  else
    pendingHeadSent := true;
  end;
end;

-- A fenced input drops what it holds and closes the packet it had already
-- forwarded with a poisoned tail. The memory answers that with an error.
rule "configuration fences B input"
  neighbourUp & !inFenced & disturbances < DISTURBANCES
==>
begin
  inFenced := true;
  disturbances := disturbances + 1;
  inDropping := inArriving;
  for i := 0 to DEPTH-1 do
    if i < inBuffer.count then
      if inBuffer.item[i].head then
        MarkLost(inBuffer.item[i].src, inBuffer.item[i].slot);
      end;
      SendSignal(backward, CreditMessage);
    end;
  end;
  inBuffer.count := 0;
  undefine inBuffer.item;
  if memoryOpen then
    MemoryClosePoisoned();
  end;
end;

rule "configuration lifts the fence of B input"
  neighbourUp & inFenced
==>
begin
  inFenced := false;
end;

-- Neighbour reset

rule "neighbour enters reset"
  neighbourUp & disturbances < DISTURBANCES
==>
begin
  for i := 0 to DEPTH-1 do
    if i < inBuffer.count then
      MarkLost(inBuffer.item[i].src, inBuffer.item[i].slot);
    end;
  end;
  if memoryOpen then
    MarkLost(memoryOpenSrc, memoryOpenSlot);
  end;
  for i := 0 to PENDING-1 do
    if i < pendingCount & !(i = 0 & pendingHeadSent) then
      MarkLost(pending[i].src, pending[i].slot);
    end;
  end;

  neighbourUp := false;
  disturbances := disturbances + 1;
  inBuffer.count := 0;
  undefine inBuffer.item;
  inArriving := false;
  undefine inArrivingSrc;
  undefine inArrivingSlot;
  inFenced := false;
  inDropping := false;
  outCredits := DEPTH;
  memoryOpen := false;
  undefine memoryOpenSrc;
  undefine memoryOpenSlot;
  undefine memoryOpenWrite;
  undefine pending;
  pendingCount := 0;
  pendingHeadSent := false;

  SendSignal(backward, UpFall);
end;

-- The neighbour keeps up low for at least the link round trip after its reset
-- ends. Both wires are then empty and A has seen up fall.
rule "neighbour leaves reset"
  !neighbourUp & forward.count = 0 & backward.count = 0
==>
begin
  neighbourUp := true;
  SendSignal(backward, UpRise);
end;

-- End of a run

-- Every run ends here. Any other state without progress is a deadlock.
rule "all transactions complete"
  issued = REQUESTS
  & forall s: Source do forall k: Slot do transaction[s][k].state = Free end end
==>
begin
  finished := !finished;
end;
