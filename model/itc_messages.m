const
  WRITES     : 1;   -- path rewrites in one run
  TAMPERS    : 1;   -- memory tamper actions in one run
  DUPLICATES : 0;   -- extra fills that the MAC engine may send for one miss

-- Matching a fill by walk and address cannot tell a late duplicate from the
-- answer to a reused walk entry, so the MAC engine must send one fill per miss.

type
  Line    : scalarset(2);
  WalkId  : scalarset(2);
  ReadId  : scalarset(2);
  SlotId  : scalarset(3);
  Level   : 0..1;
  Counter : 0..WRITES;

  -- DEPTH 2: two lines, one under each leaf, share the level-1 node, whose
  -- parent is the root counter. A node is modelled by its counters, and the
  -- level-1 node's version is the sum of the counters it holds.
  LeafNode : record
    version : Counter;
    bad     : boolean;
  end;

  UpperNode : record
    counter : array [Line] of Counter;
    bad     : boolean;
  end;

  CachedLeaf : record
    present : boolean;
    trusted : boolean;
    version : Counter;
  end;

  CachedUpper : record
    present : boolean;
    trusted : boolean;
    counter : array [Line] of Counter;
  end;

  WalkState : enum { WalkFree, WalkLookup, WalkMiss, WalkWait, WalkInstall };

  Walk : record
    state   : WalkState;
    reader  : ReadId;
    line    : Line;
    level   : Level;                  -- level of the outstanding miss
    root    : boolean;                -- miss_root
    counter : Counter;                -- miss_counter, undefined for a root miss
    poison  : array [Level] of boolean;
    oldest  : Counter;                -- oldest leaf version the read may return
  end;

  -- level 0 uses line and leaf, level 1 uses upper; the rest stays undefined
  Fill : record
    full      : boolean;
    walk      : WalkId;
    level     : Level;
    line      : Line;
    leaf      : LeafNode;
    upper     : UpperNode;
    verified  : boolean;
    rewriting : boolean;
    stale     : boolean;                -- answers an earlier miss of its walk
  end;

  Reader : record
    busy : boolean;
    line : Line;
  end;

  WriterState : enum { WriterIdle, WriterUpdating, WriterRequesting, WriterClearing, WriterResponding };

  Writer : record
    state      : WriterState;
    line       : Line;
    leafDone   : boolean;
    upperDone  : boolean;
    rootDone   : boolean;
    clearLevel : 0..2;
    oldLeaf    : Counter;
  end;

var
  -- MAC engine and memory
  memoryLeaf    : array [Line] of LeafNode;
  memoryUpper   : UpperNode;
  rootCounter   : Counter;
  goodLeaf      : array [Line] of Counter;   -- last version the MAC engine wrote
  goodUpper     : UpperNode;
  previousUpper : UpperNode;                 -- what a replay can put back
  tampered      : array [Line] of boolean;   -- tampered on the line's path
  tampersLeft   : 0..TAMPERS;
  duplicatesLeft : 0..DUPLICATES;
  writesLeft    : 0..WRITES;

  -- block
  cacheLeaf  : array [Line] of CachedLeaf;
  cacheUpper : CachedUpper;
  walks      : array [WalkId] of Walk;
  channel    : array [SlotId] of Fill;
  fillReg    : Fill;

  -- protection pipeline
  readers : array [ReadId] of Reader;
  writer  : Writer;

-- FUNCTIONS

function upperVersion(node : UpperNode) : Counter;
var sum : 0..WRITES;
begin
  sum := 0;
  for l : Line do
    sum := sum + node.counter[l];
  end;
  return sum;
end;

function writeStarted() : boolean;
begin
  if writer.state = WriterIdle then
    return false;
  elsif writer.state = WriterUpdating then
    return writer.leafDone | writer.upperDone | writer.rootDone;
  else
    return true;
  end;
end;

-- a write of this line is between its first memory update and its response
function leafInFlight(l : Line) : boolean;
begin
  if writeStarted() then
    return writer.line = l;
  else
    return false;
  end;
end;

-- the protection pipeline sends no read of a line between its write and the response
function readBlocked(l : Line) : boolean;
begin
  if writer.state = WriterIdle | writer.state = WriterUpdating then
    return false;
  else
    return writer.line = l;
  end;
end;

function oldestLeaf(l : Line) : Counter;
begin
  if writer.state != WriterIdle then
    if writer.line = l then
      return writer.oldLeaf;
    end;
  end;
  return goodLeaf[l];
end;

procedure clearFill(var f : Fill);
begin
  undefine f;
  f.full := false;
end;

procedure freeWalk(w : WalkId);
begin
  undefine walks[w];
  walks[w].state := WalkFree;
end;

procedure answer(w : WalkId);
begin
  alias r : walks[w].reader do
    assert readers[r].busy "response for a read that is not outstanding";
    assert readers[r].line = walks[w].line "response for another line";
    undefine readers[r];
    readers[r].busy := false;
  end;
  freeWalk(w);
end;

procedure answerRead(w : WalkId; version : Counter);
begin
  alias l : walks[w].line do
    assert version >= walks[w].oldest & version <= goodLeaf[l]
      "READ_DONE with a leaf older than the read";
  end;
  answer(w);
end;

procedure answerFail(w : WalkId; retry : boolean);
begin
  if !retry then
    assert tampered[walks[w].line] "INTEGRITY_FAIL without tampering";
  end;
  answer(w);
end;

procedure poisonWalks(l : Line);
begin
  for w : WalkId do
    if walks[w].state != WalkFree then
      walks[w].poison[1] := true;
      if walks[w].line = l then
        walks[w].poison[0] := true;
      end;
    end;
  end;
end;

-- INITIAL STATE

startstate
begin
  for l : Line do
    memoryLeaf[l].version := 0;
    memoryLeaf[l].bad := false;
    memoryUpper.counter[l] := 0;
    goodLeaf[l] := 0;
    goodUpper.counter[l] := 0;
    tampered[l] := false;
    undefine cacheLeaf[l];
    cacheLeaf[l].present := false;
    cacheLeaf[l].trusted := false;
  end;
  memoryUpper.bad := false;
  goodUpper.bad := false;
  undefine previousUpper;
  rootCounter := 0;
  tampersLeft := TAMPERS;
  duplicatesLeft := DUPLICATES;
  writesLeft := WRITES;

  undefine cacheUpper;
  cacheUpper.present := false;
  cacheUpper.trusted := false;
  for w : WalkId do
    freeWalk(w);
  end;
  for s : SlotId do
    clearFill(channel[s]);
  end;
  clearFill(fillReg);

  for r : ReadId do
    undefine readers[r];
    readers[r].busy := false;
  end;
  undefine writer;
  writer.state := WriterIdle;
end;

-- PROTECTION PIPELINE

-- A read is an open walk from its handshake, so a write that arrives while
-- its lookup is still in the pipeline poisons it as well.
ruleset r : ReadId; l : Line; w : WalkId do
  rule "read request"
    !readers[r].busy & walks[w].state = WalkFree &
    writer.state != WriterClearing & !readBlocked(l)
  ==>
  begin
    readers[r].busy := true;
    readers[r].line := l;
    walks[w].state := WalkLookup;
    walks[w].reader := r;
    walks[w].line := l;
    walks[w].poison[0] := false;
    walks[w].poison[1] := false;
    walks[w].oldest := oldestLeaf(l);
  end;
end;

-- The MAC engine rewrites the path one node at a time, in any order, and
-- the write notification follows the last update.
ruleset l : Line do
  rule "write starts"
    writer.state = WriterIdle & writesLeft > 0
  ==>
  begin
    writesLeft := writesLeft - 1;
    writer.state := WriterUpdating;
    writer.line := l;
    writer.leafDone := false;
    writer.upperDone := false;
    writer.rootDone := false;
    writer.oldLeaf := goodLeaf[l];
  end;
end;

procedure updateDone();
begin
  if writer.leafDone & writer.upperDone & writer.rootDone then
    writer.state := WriterRequesting;
  end;
end;

rule "rewrite leaf"
  writer.state = WriterUpdating & !writer.leafDone
==>
begin
  alias l : writer.line do
    goodLeaf[l] := goodLeaf[l] + 1;
    memoryLeaf[l].version := goodLeaf[l];
    memoryLeaf[l].bad := false;
  end;
  writer.leafDone := true;
  updateDone();
end;

rule "rewrite upper"
  writer.state = WriterUpdating & !writer.upperDone
==>
begin
  previousUpper := goodUpper;
  goodUpper.counter[writer.line] := goodUpper.counter[writer.line] + 1;
  memoryUpper := goodUpper;
  writer.upperDone := true;
  updateDone();
end;

rule "rewrite root"
  writer.state = WriterUpdating & !writer.rootDone
==>
begin
  rootCounter := rootCounter + 1;
  writer.rootDone := true;
  updateDone();
end;

-- BLOCK: WRITE AND TRUST CLEAR

-- Taking the write poisons every open walk in the same step, as the hazard
-- compare does in the write's first cycle.
rule "write request"
  writer.state = WriterRequesting
==>
begin
  poisonWalks(writer.line);
  writer.state := WriterClearing;
  writer.clearLevel := 0;
end;

rule "trust clear"
  writer.state = WriterClearing
==>
begin
  if writer.clearLevel = 0 then
    if cacheLeaf[writer.line].present then
      cacheLeaf[writer.line].trusted := false;
    end;
    writer.clearLevel := 1;
  else
    if cacheUpper.present then
      cacheUpper.trusted := false;
    end;
    writer.clearLevel := 2;
    writer.state := WriterResponding;
  end;
end;

rule "WRITE_DONE"
  writer.state = WriterResponding
==>
begin
  assert writer.clearLevel = 2 "WRITE_DONE before its clear";
  undefine writer;
  writer.state := WriterIdle;
end;

-- BLOCK: LOOKUP

ruleset w : WalkId do
  rule "probe"
    walks[w].state = WalkLookup & writer.state != WriterClearing
  ==>
  begin
    alias l : walks[w].line do
      if cacheLeaf[l].trusted then
        assert leafInFlight(l) | cacheLeaf[l].version = goodLeaf[l]
          "hit on an old leaf";
        answerRead(w, cacheLeaf[l].version);
      elsif cacheUpper.trusted then
        assert writeStarted() | cacheUpper.counter = goodUpper.counter
          "walk stopped at an old level-1 node";
        walks[w].state := WalkMiss;
        walks[w].level := 0;
        walks[w].root := false;
        walks[w].counter := cacheUpper.counter[l];
      else
        walks[w].state := WalkMiss;
        walks[w].level := 1;
        walks[w].root := true;
      end;
    end;
  end;
end;

-- MAC ENGINE

-- The node is read and verified when the miss is served; the fill can then
-- stay in the channel for any time.
ruleset w : WalkId; s : SlotId do
  rule "serve miss"
    walks[w].state = WalkMiss & !channel[s].full
  ==>
  var onPath : boolean;
  begin
    for t : SlotId do
      if channel[t].full then
        if channel[t].walk = w then
          channel[t].stale := true;
        end;
      end;
    end;

    alias f : channel[s]; l : walks[w].line do
      f.full := true;
      f.walk := w;
      f.level := walks[w].level;
      f.stale := false;
      if walks[w].level = 0 then
        f.line := l;
        f.leaf := memoryLeaf[l];
        f.verified := !f.leaf.bad & f.leaf.version = walks[w].counter;
        onPath := leafInFlight(l);
      else
        f.upper := memoryUpper;
        f.verified := !f.upper.bad & upperVersion(f.upper) = rootCounter;
        onPath := writeStarted();
      end;
      f.rewriting := !f.verified & onPath;
    end;
    walks[w].state := WalkWait;
  end;
end;

ruleset s : SlotId; t : SlotId do
  rule "duplicate fill"
    duplicatesLeft > 0 & channel[s].full & !channel[t].full
  ==>
  begin
    duplicatesLeft := duplicatesLeft - 1;
    channel[t] := channel[s];
  end;
end;

ruleset l : Line do
  rule "corrupt leaf"
    tampersLeft > 0 & !memoryLeaf[l].bad
  ==>
  begin
    tampersLeft := tampersLeft - 1;
    memoryLeaf[l].bad := true;
    tampered[l] := true;
  end;

  rule "replay leaf"
    tampersLeft > 0 & memoryLeaf[l].version > 0
  ==>
  begin
    tampersLeft := tampersLeft - 1;
    memoryLeaf[l].version := memoryLeaf[l].version - 1;
    tampered[l] := true;
  end;
end;

rule "corrupt upper"
  tampersLeft > 0 & !memoryUpper.bad
==>
begin
  tampersLeft := tampersLeft - 1;
  memoryUpper.bad := true;
  for l : Line do
    tampered[l] := true;
  end;
end;

rule "replay upper"
  tampersLeft > 0 & !isundefined(previousUpper.bad)
==>
begin
  tampersLeft := tampersLeft - 1;
  memoryUpper := previousUpper;
  for l : Line do
    tampered[l] := true;
  end;
end;

-- BLOCK: FILL AND INSTALL

ruleset s : SlotId do
  rule "take fill"
    channel[s].full & !fillReg.full
  ==>
  var match : boolean;
  begin
    alias f : channel[s]; w : walks[channel[s].walk] do
      match := false;
      if w.state = WalkWait then
        if w.level = f.level then
          if f.level = 1 then
            match := true;
          else
            match := w.line = f.line;
          end;
        end;
      end;
      if match then
        fillReg := f;
        w.state := WalkInstall;
      end;
    end;
    clearFill(channel[s]);
  end;
end;

rule "install"
  fillReg.full
==>
begin
  alias f : fillReg; w : walks[fillReg.walk] do
    assert w.state = WalkInstall "fill register holds a fill for no walk";
    assert !f.stale "fill installed for a later miss of its walk";

    if !f.verified then
      answerFail(f.walk, f.rewriting | w.poison[f.level]);
    elsif f.level = 1 then
      cacheUpper.present := true;
      cacheUpper.trusted := !w.poison[1];
      cacheUpper.counter := f.upper.counter;
      w.state := WalkMiss;
      w.level := 0;
      w.root := false;
      w.counter := f.upper.counter[w.line];
    else
      cacheLeaf[f.line].present := true;
      cacheLeaf[f.line].trusted := !w.poison[0];
      cacheLeaf[f.line].version := f.leaf.version;
      answerRead(f.walk, f.leaf.version);
    end;
  end;
  clearFill(fillReg);
end;

-- REPLACEMENT

ruleset l : Line do
  rule "evict leaf"
    cacheLeaf[l].present
  ==>
  begin
    undefine cacheLeaf[l];
    cacheLeaf[l].present := false;
    cacheLeaf[l].trusted := false;
  end;
end;

rule "evict upper"
  cacheUpper.present
==>
begin
  undefine cacheUpper;
  cacheUpper.present := false;
  cacheUpper.trusted := false;
end;

-- PROPERTIES

invariant "trusted leaf differs from memory"
  forall l : Line do
    (cacheLeaf[l].trusted & !leafInFlight(l)) -> cacheLeaf[l].version = goodLeaf[l]
  end;

invariant "trusted level-1 node differs from memory"
  (cacheUpper.trusted & !writeStarted()) -> cacheUpper.counter = goodUpper.counter;

-- Duplicates are left out of this check; the stale mark covers them.
invariant "one outstanding miss per walk"
  DUPLICATES > 0 |
  forall w : WalkId do
    (walks[w].state = WalkWait) =
      (exists s : SlotId do channel[s].full & channel[s].walk = w end)
  end;

liveness "every request answered"
  writer.state = WriterIdle &
  forall r : ReadId do !readers[r].busy end;
