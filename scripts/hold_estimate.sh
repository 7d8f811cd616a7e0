#!/bin/sh
# =============================================================================
# hold_estimate.sh
# Sign-off against flow hold estimates at FF
# =============================================================================
set -e

HOLD=${HOLD:-$(pwd)/build/hold_estimate}
REPO=${REPO:-$(pwd)}
RELEASE=${RELEASE:?name the sign-off folder of the run to compare}
SIGNOFF_SPEF=$RELEASE/parasitics/FF.spef
THREADS=${THREADS:-4}
PNR=${PNR:?name the layout tool, as make hold-estimate does}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Level and mode: the frozen top by default, or the load-rate ECO's partition
LEVEL=${LEVEL:-galjoen_rf}
MODE=${MODE:-func}
if [ $LEVEL = galjoen_rf ]; then
  LEVEL_BUILD=build
  MACROS=grf_slice
  FINAL=build/galjoen_rf/6_final.odb
  ECO_DB=build/galjoen_rf/5_3_eco.odb
  ECO_SPEF=$REPO/build/galjoen_rf/5_3_eco_round1.spef
else
  LEVEL_BUILD=build/load_rate
  MACROS=fakeregfile_128x64
  FINAL=build/load_rate/$LEVEL/6_final.odb
  ECO_DB=build/load_rate/$LEVEL/7_2_eco.odb
  ECO_SPEF=$REPO/build/load_rate/$LEVEL/7_2_eco_round1.spef
  if [ -f $REPO/build/load_rate/$LEVEL/7_2_eco_round3.spef ]; then
    ECO_SPEF=$REPO/build/load_rate/$LEVEL/7_2_eco_round3.spef
  fi
fi

mkdir -p $HOLD

# Worst hold ends at FF, and probes
python3 $REPO/scripts/hold_compare.py ends $RELEASE/timing/$MODE/FF/sta.tsv $HOLD/ends.txt

# Sign-off's FF session again, with 150 paths a group
# The script needs the layout database, which sta cannot read, so it runs in
# openroad as sign-off ran it. Its table must match the release's.
mkdir -p $HOLD/signoff_ff
sed -e "s#^set ::so::here .*#set ::so::here \"$HOLD/signoff_ff\"#" \
    -e "s#^set ::so::facts .*#set ::so::facts \"$HOLD/signoff_ff/sta.tsv\"#" \
    -e 's#-group_path_count 5 -format#-group_path_count 150 -endpoint_path_count 1 -format#' \
    -e "s#^::so::emit end;#source $REPO/scripts/hold_signoff_ends.tcl; &#" \
    $RELEASE/timing/$MODE/FF/sta.tcl > $HOLD/signoff_ff/sta.tcl
(cd $HOLD/signoff_ff && ENDS=$HOLD/ends.txt openroad -no_splash -no_init -threads 1 -exit $HOLD/signoff_ff/sta.tcl > sta.log 2>&1)
cmp $HOLD/signoff_ff/sta.tsv $RELEASE/timing/$MODE/FF/sta.tsv

# session NAME DATABASE CORNERS PARASITICS ORDER
session() {
  mkdir -p $HOLD/$1
  (cd $REPO && LEVEL=$LEVEL BUILD_DIR=$HOLD/$1 BUILD=$LEVEL_BUILD MACROS=$MACROS \
    SDC_FILE=constraints/$LEVEL.$MODE.sdc STAGE_IN=$2 THREADS=$THREADS FLOW_HOME=$FLOW_HOME \
    ROUTE_HOOK=tools/route_hook.tcl CORNERS="$3" PARASITICS=$4 ORDER=$5 ENDS=${ENDS:-$HOLD/ends.txt} \
    TABLE=$HOLD/$1/table.tsv ALL_TABLE=$HOLD/$1/all.tsv REPORT=$HOLD/$1/hold.rpt \
    $PNR -exit -no_splash -threads $THREADS scripts/hold_estimate.tcl > $HOLD/$1/session.log 2>&1)
  grep '^Worst hold' $HOLD/$1/session.log | sed "s/^/$1: /"
}

# Flow sessions
session flow          $FINAL   "SS TT FF" extract        flow
session flow_so_spef  $FINAL   "SS TT FF" $SIGNOFF_SPEF  flow
session ff            $FINAL   FF         extract        flow
session ff_so_spef    $FINAL   FF         $SIGNOFF_SPEF  flow
session ff_order      $FINAL   FF         extract        wires_first
session ff_so_order   $FINAL   FF         $SIGNOFF_SPEF  wires_first
session eco           $ECO_DB  "SS TT FF" $ECO_SPEF      flow
if [ $LEVEL != galjoen_rf ]; then
  session reread      $FINAL   "SS TT FF" extract        reread
fi

# Largest difference with input pins, wire and cell apart
if [ $LEVEL = galjoen_rf ]; then
  echo 'u_slice5/res_data[98]' > $HOLD/ends_split.txt
else
  head -n 1 $HOLD/ends.txt > $HOLD/ends_split.txt
fi
export ENDS=$HOLD/ends_split.txt FIELDS="slew cap input_pin"
session split_flow    $FINAL   FF         extract        wires_first
session split_signoff $FINAL   FF         $SIGNOFF_SPEF  wires_first
unset ENDS FIELDS

# Tables
python3 $REPO/scripts/hold_compare.py compare $HOLD $HOLD/signoff_ff > $HOLD/compare.txt
cat $HOLD/compare.txt

# Clock nets in both extractions
if [ $LEVEL = galjoen_rf ]; then
  NETS="clk clock_trunk_3:Y clock_root:Y clock_half_west:Y clock_half_east:Y clock_column_1:Y clock_column_3:Y input13250:Y"
fi
if [ -n "${NETS:-}" ]; then
  for spef in $HOLD/flow/extracted.spef $SIGNOFF_SPEF; do
    echo "$spef"
    python3 $REPO/scripts/spef_nets.py $spef $NETS
  done > $HOLD/nets.txt
fi
python3 $REPO/scripts/hold_compare.py table $HOLD $HOLD/signoff_ff > $HOLD/table.rst
