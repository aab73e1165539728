const
  CLEAR_WAITS   : true;    -- clear waits for installs, fills stop while it runs
  HAZARD_BYPASS : true;    -- install tag write in the write's first cycle sees its compare
  STAGE_POISON  : true;    -- compare also covers reads still in the lookup stages

type
  LineId  : 0..1;
  Level   : 0..1;
  WalkId  : 0..1;
  Way     : 0..1;
  Node    : enum { Leaf0, Leaf1, Upper };
  Request : enum { NoRequest, ReadLine0, ReadLine1, WriteLine0 };

  TagEntry : record
    valid   : boolean;
    trusted : boolean;
    node    : Node;
  end;

  DataEntry : record
    node : Node;
    old  : boolean;             -- read from memory before the path was rewritten
  end;

  WalkState : enum { WalkFree, WalkProbe, WalkMiss, WalkFill };

  Walk : record
    state      : WalkState;
    line       : LineId;
    level      : Level;
    poison     : array [Level] of boolean;
    early      : boolean;       -- miss sent before the path was rewritten
    oldCounter : boolean;       -- parent counter came from an old node
  end;

  -- request register, tag stage and data stage of the lookup
  Stage : record
    valid     : boolean;
    line      : LineId;
    leafHit   : boolean;
    leafWay   : Way;
    leafSeen  : DataEntry;      -- data of the hit way at tag read
    upperSeen : DataEntry;
    upperHit  : boolean;
    leafData  : DataEntry;
    upperData : DataEntry;
    walk      : WalkId;
  end;

  Install : record
    valid : boolean;
    walk  : WalkId;
    node  : Node;
    old   : boolean;
    way   : Way;
  end;

  ClearState : enum { ClearIdle, ClearWait, ClearRead, ClearWrite, ClearDone };

-- DEPTH 2 with one rule per mc_clk cycle. Line 0 is the line that the write
-- rewrites and line 1 shares its level-1 node. Bank 0 holds both leaves in
-- one set, bank 1 the level-1 node.
var
  leafWays  : 1..2;             -- with one way the two leaves replace each other
  leafTag   : array [Way] of TagEntry;
  leafData  : array [Way] of DataEntry;
  upperTag  : TagEntry;
  upperData : DataEntry;

  walks     : array [WalkId] of Walk;
  requestReg : Stage;
  tagStage  : Stage;
  dataStage : Stage;
  fillReg   : Install;
  installReg : Install;

  clearer          : ClearState;
  clearFirst  : boolean;        -- the write's first cycle, when it compares
  leafSeen    : array [Way] of TagEntry;
  upperSeen   : TagEntry;
  cleared     : array [Level] of boolean;

  rewritten   : boolean;        -- memory holds the new path
  writesLeft  : 0..1;

-- FUNCTIONS

function nodeLevel(n : Node) : Level;
begin
  if n = Upper then return 1; else return 0; end;
end;

function onWritePath(n : Node) : boolean;
begin
  return n != Leaf1;
end;

function leafOf(l : LineId) : Node;
begin
  if l = 0 then return Leaf0; else return Leaf1; end;
end;

procedure clearStage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clearInstall(var i : Install);
begin
  undefine i;
  i.valid := false;
end;

procedure freeWalk(var w : Walk);
begin
  undefine w;
  w.state := WalkFree;
end;

function walksInUse() : 0..5;
var n : 0..5;
begin
  n := 0;
  for w : WalkId do
    if walks[w].state != WalkFree then n := n + 1; end;
  end;
  if requestReg.valid then n := n + 1; end;
  if tagStage.valid then n := n + 1; end;
  return n;
end;

-- INITIAL STATE

ruleset ways : 1..2 do startstate
begin
  leafWays := ways;
  for w : Way do
    undefine leafTag[w];
    leafTag[w].valid := false;
    leafTag[w].trusted := false;
    undefine leafData[w];
  end;
  undefine upperTag;
  upperTag.valid := false;
  upperTag.trusted := false;
  undefine upperData;
  for w : WalkId do
    freeWalk(walks[w]);
  end;
  clearStage(requestReg);
  clearStage(tagStage);
  clearStage(dataStage);
  clearInstall(fillReg);
  clearInstall(installReg);
  clearer    := ClearIdle;
  clearFirst := false;
  undefine leafSeen;
  undefine upperSeen;
  cleared[0] := false;
  cleared[1] := false;
  rewritten := false;
  writesLeft := 1;
end end;

-- MEMORY UPDATE

-- The MAC engine rewrites the path before it sends the write.
rule "path rewritten"
  !rewritten & writesLeft = 1
==>
begin
  rewritten := true;
end;

-- ONE CYCLE

-- fill 2 is a cycle without a fill
ruleset request : Request; fill : 0..2 do
  rule "cycle"
    (request != WriteLine0 | (rewritten & writesLeft = 1)) &
    (request != ReadLine0 | clearer = ClearIdle | clearer = ClearDone) &
    (fill = 2 | walks[fill].state = WalkMiss)
  ==>
  var
    leafPort    : 0..2;   -- tag accesses this cycle, bank 0
    upperPort   : 0..2;
    leafDataPort : 0..2;
    upperDataPort : 0..2;
    nextLeafTag  : array [Way] of TagEntry;
    nextLeafData : array [Way] of DataEntry;
    nextUpperTag : TagEntry;
    nextUpperData : DataEntry;
    nextWalks    : array [WalkId] of Walk;
    nextRequest  : Stage;
    nextTag      : Stage;
    nextData     : Stage;
    nextFill     : Install;
    nextInstall  : Install;
    nextClear    : ClearState;
    lookupMoves  : boolean;
    installReads : boolean;
    installBank  : Level;
    fillReady    : boolean;
    hazard       : array [WalkId] of array [Level] of boolean;
    trusted      : boolean;
    found        : boolean;
    free         : WalkId;
  begin
    leafPort := 0;
    upperPort := 0;
    leafDataPort := 0;
    upperDataPort := 0;
    nextLeafTag := leafTag;
    nextLeafData := leafData;
    nextUpperTag := upperTag;
    nextUpperData := upperData;
    nextWalks := walks;
    nextRequest := requestReg;
    nextTag := tagStage;
    nextData := dataStage;
    nextFill := fillReg;
    nextInstall := installReg;
    nextClear := clearer;

    -- HAZARD COMPARE
    for w : WalkId do
      hazard[w][0] := false;
      hazard[w][1] := false;
      if clearFirst & walks[w].state != WalkFree then
        hazard[w][1] := true;
        hazard[w][0] := walks[w].line = 0;
      end;
    end;
    if clearFirst then
      for w : WalkId do
        for l : Level do
          if hazard[w][l] then nextWalks[w].poison[l] := true; end;
        end;
      end;
    end;

    -- INSTALL TAG WRITE
    if installReg.valid then
      alias i : installReg; walk : walks[installReg.walk] do
        trusted := !walk.poison[nodeLevel(i.node)];
        if HAZARD_BYPASS & hazard[i.walk][nodeLevel(i.node)] then
          trusted := false;
        end;
        if i.node = Upper then
          upperPort := upperPort + 1;
          upperDataPort := upperDataPort + 1;
          nextUpperTag.valid := true;
          nextUpperTag.trusted := trusted;
          nextUpperTag.node := Upper;
          nextUpperData.node := Upper;
          nextUpperData.old := i.old;
          nextWalks[i.walk].state := WalkMiss;
          nextWalks[i.walk].level := 0;
          nextWalks[i.walk].early := !rewritten;
          nextWalks[i.walk].oldCounter := i.old;
        else
          leafPort := leafPort + 1;
          leafDataPort := leafDataPort + 1;
          nextLeafTag[i.way].valid := true;
          nextLeafTag[i.way].trusted := trusted;
          nextLeafTag[i.way].node := i.node;
          nextLeafData[i.way].node := i.node;
          nextLeafData[i.way].old := i.old;
          freeWalk(nextWalks[i.walk]);
        end;
      end;
      clearInstall(nextInstall);
    end;

    -- INSTALL TAG READ
    installReads := false;
    if fillReg.valid then
      installBank := nodeLevel(fillReg.node);
      if installBank = 0 then
        installReads := leafPort = 0;
      else
        installReads := upperPort = 0;
      end;
      if CLEAR_WAITS & (clearer = ClearRead | clearer = ClearWrite) then
        installReads := false;
      end;
    end;
    if installReads then
      nextInstall := fillReg;
      if fillReg.node = Upper then
        upperPort := upperPort + 1;
        nextInstall.way := 0;
      else
        leafPort := leafPort + 1;
        found := false;
        for w : Way do
          if !found & leafTag[w].valid then
            if leafTag[w].node = fillReg.node then
              found := true;
              nextInstall.way := w;
            end;
          end;
        end;
        for w : Way do
          if !found & w < leafWays & !leafTag[w].valid then
            found := true;
            nextInstall.way := w;
          end;
        end;
        if !found then
          nextInstall.way := 0;
        end;
      end;
      clearInstall(nextFill);
    end;

    -- TRUST CLEAR
    switch clearer
    case ClearWait:
      if !installReg.valid & !fillReg.valid then
        nextClear := ClearRead;
      end;
    case ClearRead:
      leafPort := leafPort + 1;
      upperPort := upperPort + 1;
      leafSeen := leafTag;
      upperSeen := upperTag;
      nextClear := ClearWrite;
    case ClearWrite:
      leafPort := leafPort + 1;
      upperPort := upperPort + 1;
      assert leafTag = leafSeen & upperTag = upperSeen
        "tag changed between the clear's read and write";
      for w : Way do
        if leafSeen[w].valid then
          if leafSeen[w].node = Leaf0 then
            nextLeafTag[w].trusted := false;
          end;
        end;
      end;
      if upperSeen.valid then
        nextUpperTag.trusted := false;
      end;
      undefine leafSeen;
      undefine upperSeen;
      cleared[0] := true;
      cleared[1] := true;
      nextClear := ClearDone;
    case ClearDone:
      nextClear := ClearIdle;
      writesLeft := 0;
    else
    end;
    clearFirst := false;

    -- DATA STAGE RESULT
    if dataStage.valid then
      alias s : dataStage do
        if s.leafHit then
          assert s.leafData.node = leafOf(s.line) "hit returned another node";
        else
          nextWalks[s.walk].state := WalkMiss;
          nextWalks[s.walk].early := !rewritten;
          if s.upperHit then
            nextWalks[s.walk].level := 0;
            nextWalks[s.walk].oldCounter := s.upperData.old;
          else
            nextWalks[s.walk].level := 1;
            nextWalks[s.walk].oldCounter := false;
          end;
        end;
      end;
      clearStage(nextData);
    end;

    -- TAG STAGE: COMPARE AND DATA READ
    if tagStage.valid then
      nextData := tagStage;
      leafDataPort := leafDataPort + 1;
      upperDataPort := upperDataPort + 1;
      if tagStage.leafHit then
        nextData.leafData := leafData[tagStage.leafWay];
        assert leafData[tagStage.leafWay] = tagStage.leafSeen
          "lookup read a half-written entry";
      else
        found := false;
        for w : WalkId do
          if !found & walks[w].state = WalkFree & nextWalks[w].state = WalkFree then
            found := true;
            free := w;
          end;
        end;
        assert found "no walk entry for a miss";
        nextData.walk := free;
        nextWalks[free].state := WalkProbe;
        nextWalks[free].line := tagStage.line;
        nextWalks[free].poison[0] := false;
        nextWalks[free].poison[1] := false;
        nextWalks[free].oldCounter := false;
        if STAGE_POISON & clearer != ClearIdle then
          nextWalks[free].poison[1] := true;
          nextWalks[free].poison[0] := tagStage.line = 0;
        end;
      end;
      if tagStage.upperHit then
        nextData.upperData := upperData;
        assert upperData = tagStage.upperSeen "lookup read a half-written entry";
      end;
      clearStage(nextTag);
    end;

    -- REQUEST REGISTER: TAG READ OF BOTH BANKS
    lookupMoves := false;
    if requestReg.valid & clearer = ClearIdle & !clearFirst & leafPort = 0 & upperPort = 0 then
      lookupMoves := true;
      leafPort := leafPort + 1;
      upperPort := upperPort + 1;
      nextTag := requestReg;
      nextTag.leafHit := false;
      for w : Way do
        if leafTag[w].valid & leafTag[w].trusted then
          if leafTag[w].node = leafOf(requestReg.line) then
            nextTag.leafHit := true;
            nextTag.leafWay := w;
            nextTag.leafSeen := leafData[w];
          end;
        end;
      end;
      nextTag.upperHit := upperTag.valid & upperTag.trusted;
      if nextTag.upperHit then
        nextTag.upperSeen := upperData;
      end;
      clearStage(nextRequest);
    end;

    -- PORTS
    -- Every tag and data macro has a single port.
    assert leafPort <= 1 & upperPort <= 1 "two tag accesses in one cycle";
    assert leafDataPort <= 1 & upperDataPort <= 1 "two data accesses in one cycle";

    -- FILL PORT
    fillReady := !fillReg.valid | installReads;
    if CLEAR_WAITS & clearer != ClearIdle & clearer != ClearDone then
      fillReady := false;
    end;
    if fill != 2 then
      if fillReady then
        nextFill.valid := true;
        nextFill.walk := fill;
        if walks[fill].level = 1 then
          nextFill.node := Upper;
        else
          nextFill.node := leafOf(walks[fill].line);
        end;
        nextFill.old := walks[fill].early & onWritePath(nextFill.node);
        undefine nextFill.way;
        nextWalks[fill].state := WalkFill;
      end;
    end;

    -- REQUEST PORT
    if request = WriteLine0 then
      if clearer = ClearIdle & !clearFirst then
        clearFirst := true;
        if CLEAR_WAITS then nextClear := ClearWait; else nextClear := ClearRead; end;
      end;
    elsif request != NoRequest then
      if (!requestReg.valid | lookupMoves) & clearer = ClearIdle & !clearFirst & walksInUse() < 2 then
        nextRequest.valid := true;
        nextRequest.line := (request = ReadLine0) ? 0 : 1;
      end;
    end;

    -- CLOCK EDGE
    leafTag := nextLeafTag;
    leafData := nextLeafData;
    upperTag := nextUpperTag;
    upperData := nextUpperData;
    walks := nextWalks;
    requestReg := nextRequest;
    tagStage := nextTag;
    dataStage := nextData;
    fillReg := nextFill;
    installReg := nextInstall;
    clearer    := nextClear;
  end;
end;

-- PROPERTIES

invariant "trusted leaf from a stale node after its clear"
  cleared[0] ->
    forall w : Way do
      (leafTag[w].valid & leafTag[w].trusted) -> !leafData[w].old
    end;

invariant "trusted level-1 node from a stale node after its clear"
  cleared[1] -> ((upperTag.valid & upperTag.trusted) -> !upperData.old);

invariant "two ways hold one node"
  forall v : Way do forall w : Way do
    (v < w & leafTag[v].valid & leafTag[w].valid) -> leafTag[v].node != leafTag[w].node
  end end;

-- Such a walk fails verification after the write's response, so only the
-- poison can turn the failure into a retry.
invariant "walk with an old parent counter is not poisoned"
  clearer = ClearIdle & writesLeft = 0 ->
    forall w : WalkId do
      (walks[w].state != WalkFree & walks[w].oldCounter & walks[w].line = 0)
        -> walks[w].poison[0]
    end;

liveness "pipeline drains"
  !requestReg.valid & !tagStage.valid & !dataStage.valid & !fillReg.valid &
  !installReg.valid & clearer = ClearIdle &
  forall w : WalkId do walks[w].state = WalkFree end;
