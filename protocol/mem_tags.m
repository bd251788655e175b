-- Read tag and reorder path of noc_mem, one rule per clock edge

const
  ROUTERS: 2;
  TAGS: 2;
  BEATS: 2;
  SEQUENCES: 4;
  SYNC: 2;
  REQUESTS: 6;
  RESETS: 2;

  -- Deliberate bug for the failing run of make model-bugs. When set, the
  -- mc_clk side forgets the tags that the controller still holds when it sees
  -- noc_rst_n, so a new read can be given a tag whose old data is on its way.
  FORGET_HELD_TAGS: false;

type
  Router: 0..ROUTERS-1;
  Tag: 0..TAGS-1;
  Beat: 0..BEATS-1;
  Sequence: 0..SEQUENCES-1;
  Age: 0..SYNC;

  -- Stands for the read data of one request
  Token: record
    router: Router;
    sequence: Sequence;
    epoch: boolean;
  end;

  Command: record
    tag: Tag;
    token: Token;
    age: Age;
  end;

  Completion: record
    tag: Tag;
    age: Age;
  end;

  ResetPhase: enum { Running, Asserted, Seen, Released };

var
  -- Test environment
  issued: 0..REQUESTS;
  resets: 0..RESETS;
  epoch: boolean;
  nextSequence: array [Router] of Sequence;
  expectSequence: array [Router] of Sequence;
  finished: boolean;

  -- noc_clk side
  freeList: array [0..TAGS-1] of Tag;
  freeCount: 0..TAGS;
  orderQueue: array [Router] of array [0..TAGS-1] of Tag;
  orderCount: array [Router] of 0..TAGS;
  tagBusy: array [Tag] of boolean;
  tagToken: array [Tag] of Token;
  tagValid: array [Tag] of boolean;
  tagError: array [Tag] of boolean;
  sending: boolean;
  sendRouter: Router;
  sendBeat: Beat;

  -- Crossings. An entry and a reset become visible two edges of the reading
  -- clock after they are written, as through a two-flop synchronizer.
  command: array [0..TAGS-1] of Command;
  commandCount: 0..TAGS;
  completion: array [0..TAGS-1] of Completion;
  completionCount: 0..TAGS;

  -- mc_clk side
  held: array [Tag] of boolean;
  dropping: array [Tag] of boolean;
  beatCount: array [Tag] of 0..BEATS;

  -- Controller and read buffer macro
  controllerHolds: array [Tag] of boolean;
  controllerToken: array [Tag] of Token;
  readBuffer: array [Tag] of array [Beat] of Token;

  -- Resets
  nocPhase: ResetPhase;
  nocSync: 0..SYNC;
  mcPhase: ResetPhase;
  mcSync: 0..SYNC;

-- Helpers

procedure PopCommand();
begin
  for i := 0 to TAGS-2 do
    command[i] := command[i+1];
  end;
  undefine command[TAGS-1];
  commandCount := commandCount - 1;
end;

procedure PopCompletion();
begin
  for i := 0 to TAGS-2 do
    completion[i] := completion[i+1];
  end;
  undefine completion[TAGS-1];
  completionCount := completionCount - 1;
end;

procedure ClearCrossings();
begin
  undefine command;
  commandCount := 0;
  undefine completion;
  completionCount := 0;
end;

procedure ClearTag(t: Tag);
begin
  tagBusy[t] := false;
  undefine tagToken[t];
  tagValid[t] := false;
  tagError[t] := false;
end;

procedure ClearNocSide();
begin
  for t: Tag do
    freeList[t] := t;
    ClearTag(t);
  end;
  freeCount := TAGS;
  undefine orderQueue;
  for r: Router do
    orderCount[r] := 0;
  end;
  sending := false;
  undefine sendRouter;
  undefine sendBeat;
end;

procedure ClearMcSide();
begin
  for t: Tag do
    held[t] := false;
    dropping[t] := false;
    beatCount[t] := 0;
    controllerHolds[t] := false;
    undefine controllerToken[t];
  end;
end;

procedure RestartRouters();
begin
  for r: Router do
    nextSequence[r] := 0;
    expectSequence[r] := 0;
  end;
  epoch := !epoch;
end;

function NocRunning(): boolean;
begin
  return nocPhase = Running | nocPhase = Released;
end;

function McRunning(): boolean;
begin
  return mcPhase = Running | mcPhase = Released;
end;

function Idle(): boolean;
begin
  return forall t: Tag do !tagBusy[t] & !held[t] end
         & commandCount = 0 & completionCount = 0
         & nocPhase = Running & mcPhase = Running;
end;

startstate
begin
  issued := 0;
  resets := 0;
  epoch := false;
  for r: Router do
    nextSequence[r] := 0;
    expectSequence[r] := 0;
  end;
  finished := false;

  ClearNocSide();
  ClearCrossings();
  ClearMcSide();
  undefine readBuffer;

  nocPhase := Running;
  nocSync := 0;
  mcPhase := Running;
  mcSync := 0;
end;

-- The two clocks are asynchronous, so their edge rules interleave at any ratio.
-- In a noc_clk edge, offer is the router that presents a read and respond the
-- one that the response arbiter picks, with ROUTERS standing for none.

ruleset offer: 0..ROUTERS; respond: 0..ROUTERS do
  rule "noc_clk edge"
    !finished
  ==>
  var tag: Tag;
      router: Router;
      accepted: boolean;
      freed: boolean;
      freedTag: Tag;
      token: Token;
  begin
    accepted := false;
    freed := false;

    if NocRunning() then

      -- Merge and tag allocation
      if offer < ROUTERS & issued < REQUESTS & freeCount > 0
         & mcPhase != Seen & mcPhase != Released then
        router := offer;
        tag := freeList[0];
        assert !tagBusy[tag] "tag given twice on the noc_clk side";
        for r: Router do
          for i := 0 to TAGS-1 do
            assert i >= orderCount[r] | orderQueue[r][i] != tag "free tag still in an order queue";
          end;
        end;
        for i := 0 to TAGS-2 do
          if i + 1 < freeCount then
            freeList[i] := freeList[i+1];
          else
            undefine freeList[i];
          end;
        end;
        undefine freeList[TAGS-1];
        freeCount := freeCount - 1;

        token.router := router;
        token.sequence := nextSequence[router];
        token.epoch := epoch;
        nextSequence[router] := (nextSequence[router] + 1) % SEQUENCES;
        issued := issued + 1;

        assert commandCount < TAGS "command crossing overflow";
        tagBusy[tag] := true;
        tagToken[tag] := token;
        orderQueue[router][orderCount[router]] := tag;
        orderCount[router] := orderCount[router] + 1;
        command[commandCount].tag := tag;
        command[commandCount].token := token;
        command[commandCount].age := 0;
        commandCount := commandCount + 1;
        accepted := true;
      end;

      -- Response, one read buffer beat per cycle
      if sending then
        router := sendRouter;
        tag := orderQueue[router][0];
        if !tagError[tag] then
          assert readBuffer[tag][sendBeat] = tagToken[tag] "response carries another read's data";
        end;
        if sendBeat = BEATS-1 then
          assert tagToken[tag].sequence = expectSequence[router] & tagToken[tag].epoch = epoch
            "response out of request order";
          expectSequence[router] := (expectSequence[router] + 1) % SEQUENCES;
          for i := 0 to TAGS-2 do
            if i + 1 < orderCount[router] then
              orderQueue[router][i] := orderQueue[router][i+1];
            else
              undefine orderQueue[router][i];
            end;
          end;
          undefine orderQueue[router][TAGS-1];
          orderCount[router] := orderCount[router] - 1;
          ClearTag(tag);
          freed := true;
          freedTag := tag;
          sending := false;
          undefine sendRouter;
          undefine sendBeat;
        else
          sendBeat := sendBeat + 1;
        end;
      elsif respond < ROUTERS then
        if orderCount[respond] > 0 then
          if tagValid[orderQueue[respond][0]] then
            sending := true;
            sendRouter := respond;
            sendBeat := 0;
          end;
        end;
      end;

      -- Completion crossing
      if completionCount > 0 then
        if completion[0].age = SYNC then
          tag := completion[0].tag;
          assert tagBusy[tag] & !tagValid[tag] "completion for a tag that is not waiting";
          tagValid[tag] := true;
          PopCompletion();
        end;
      end;
      for i := 0 to TAGS-1 do
        if i < completionCount & completion[i].age < SYNC then
          completion[i].age := completion[i].age + 1;
        end;
      end;

      -- Free list has no bypass, so a tag freed here is given out next cycle
      if freed then
        freeList[freeCount] := freedTag;
        freeCount := freeCount + 1;
      end;
    end;

    -- mc_rst_n as seen from noc_clk
    if mcPhase = Asserted | mcPhase = Released then
      if mcSync < SYNC - 1 then
        mcSync := mcSync + 1;
      elsif mcPhase = Asserted then
        mcSync := 0;
        mcPhase := Seen;
        ClearCrossings();
        for t: Tag do
          if tagBusy[t] & !tagValid[t] then
            tagValid[t] := true;
            tagError[t] := true;
          end;
        end;
      else
        mcSync := 0;
        mcPhase := Running;
      end;
    end;
  end;
end;

-- mc_clk edge. Ready is the controller's command ready, and beat picks the
-- tag whose next beat the controller returns (TAGS for none).

ruleset ready: boolean; beat: 0..TAGS do
  rule "mc_clk edge"
    !finished
  ==>
  var tag: Tag;
  begin
    if McRunning() then

      -- Command issue, held back while the tag's old data is still due
      if ready & commandCount > 0 then
        if command[0].age = SYNC then
          tag := command[0].tag;
          if !held[tag] then
            assert !controllerHolds[tag] "tag given twice to the controller";
            held[tag] := true;
            beatCount[tag] := 0;
            controllerHolds[tag] := true;
            controllerToken[tag] := command[0].token;
            PopCommand();
          end;
        end;
      end;
      for i := 0 to TAGS-1 do
        if i < commandCount & command[i].age < SYNC then
          command[i].age := command[i].age + 1;
        end;
      end;

      -- Read data, written into the read buffer at its tag
      if beat < TAGS then
        if controllerHolds[beat] then
          tag := beat;
          if !dropping[tag] then
            readBuffer[tag][beatCount[tag]] := controllerToken[tag];
          end;
          beatCount[tag] := beatCount[tag] + 1;
          if beatCount[tag] = BEATS then
            if !dropping[tag] then
              assert completionCount < TAGS "completion crossing overflow";
              completion[completionCount].tag := tag;
              completion[completionCount].age := 0;
              completionCount := completionCount + 1;
            end;
            held[tag] := false;
            dropping[tag] := false;
            beatCount[tag] := 0;
            controllerHolds[tag] := false;
            undefine controllerToken[tag];
          end;
        end;
      end;
    end;

    -- noc_rst_n as seen from mc_clk
    if nocPhase = Asserted then
      if nocSync < SYNC - 1 then
        nocSync := nocSync + 1;
      else
        nocSync := 0;
        nocPhase := Seen;
        ClearCrossings();
        for t: Tag do
          if FORGET_HELD_TAGS then
            held[t] := false;
          elsif held[t] then
            dropping[t] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- One-sided resets, each held until the other side has seen it

rule "noc_rst_n asserts"
  !finished & resets < RESETS & nocPhase = Running & mcPhase = Running
==>
begin
  resets := resets + 1;
  nocPhase := Asserted;
  nocSync := 0;
  ClearNocSide();
  RestartRouters();
end;

rule "noc_rst_n releases"
  nocPhase = Seen
==>
begin
  nocPhase := Running;
end;

rule "mc_rst_n asserts"
  !finished & resets < RESETS & nocPhase = Running & mcPhase = Running
==>
begin
  resets := resets + 1;
  mcPhase := Asserted;
  mcSync := 0;
  ClearMcSide();
end;

rule "mc_rst_n releases"
  mcPhase = Seen
==>
begin
  mcPhase := Released;
  mcSync := 0;
end;

-- Every run ends here. Any other state without progress is a deadlock.
rule "all reads answered"
  issued = REQUESTS & Idle()
==>
begin
  finished := !finished;
end;

invariant "order queues hold only busy tags"
  forall r: Router do
    forall i: 0..TAGS-1 do
      i < orderCount[r] -> tagBusy[orderQueue[r][i]]
    end
  end;

invariant "every tag is free, queued or being answered exactly once"
  forall t: Tag do
    (exists i: 0..TAGS-1 do i < freeCount & freeList[i] = t end)
    != tagBusy[t]
  end;
