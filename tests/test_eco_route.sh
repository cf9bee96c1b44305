#!/usr/bin/env bash
# Test of the ECO route stage's conversion, free list and splice, on a small DEF
# The conversion must hold each routed net as special wiring with the same shapes (ends extended by half the
# width, rectangles and vias kept), leave ordinary the nets near a new cell's M2 shapes and those that the free
# list frees, and stop on any wiring it does not know. The splice must fail where a net to route has no wiring.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"

passed=0
failed=0
check() {
  if [ "$2" = "$3" ]; then
    echo "ok    $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: expected $3, got $2"
    failed=$((failed + 1))
  fi
}

cat > tech.lef <<'EOF'
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ; # Min Width
END M2
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4
EOF
cat > cells.lef <<'EOF'
MACRO INV
  SIZE 0.162 BY 0.27 ;
  PIN A
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.1 0.036 0.2 ;
    END
  END A
  PIN VDD
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0 0.261 0.162 0.279 ;
    END
  END VDD
  OBS
    LAYER M2 ;
      RECT 0.1 0.21 0.15 0.24 ;
  END
END INV
EOF
design() {
  cat <<EOF
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M4 WIDTH 48 SPACING 72 ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 INV + PLACED ( 10000 10000 ) N ;
    - u2 INV + SOURCE TIMING + PLACED ( 1000 1000 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - LAYER M4 RECT ( 0 0 ) ( 10 10 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - a ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 5000 ) ( 4000 * )
      NEW M1 ( 4000 5000 ) VIA12
      NEW M2 ( 4000 5000 ) RECT ( -10 -9 10 9 ) ;
    - b ( u1 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 ( 2000 2000 ) ( * 6000 )
      NEW M4 TAPER ( 2000 6000 ) ( 3000 * ) ;
    - c ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 10150 ) ( 12000 * ) ;
    - d ( u1 A ) ( u2 A ) + USE SIGNAL ;
    - e ( u1 A ) ( u2 A ) + USE CLOCK
      + ROUTED M2 ( 9000 10220 ) ( 12000 * ) ;
END NETS
END DESIGN
EOF
}
design > start.def

# Hold every routed net
python3 "$root/scripts/eco_route.py" hold --def start.def --tech-lef tech.lef --out held.def --nets nets.txt > /dev/null
check "held nets leave NETS" "$(grep -c '^NETS 1 ;' held.def)" 1
check "held nets join SPECIALNETS" "$(grep -c '^SPECIALNETS 5 ;' held.def)" 1
check "a segment keeps its ends, extended by half the width" \
  "$(grep -c 'ROUTED M2 18 ( 1000 5000 9 ) ( 4000 5000 9 )' held.def)" 1
check "a via keeps its place" "$(grep -c 'NEW M1 0 ( 4000 5000 ) VIA12' held.def)" 1
check "a patch becomes a rectangle" "$(grep -c '+ RECT M2 ( 3990 4991 ) ( 4010 5009 )' held.def)" 1
check "a non-default rule gives the width" "$(grep -c 'ROUTED M4 48 ( 2000 2000 24 ) ( 2000 6000 24 )' held.def)" 1
check "a taper takes the layer's own width" "$(grep -c 'NEW M4 24 ( 2000 6000 12 ) ( 3000 6000 12 )' held.def)" 1
check "a special net has no non-default rule" "$(grep -c 'NONDEFAULTRULE WIDE' held.def)" 0
check "only the unrouted net is left to route" "$(cat nets.txt)" d
python3 "$root/scripts/eco_route.py" hold --def start.def --tech-lef tech.lef --out kept.def --nets kept.txt \
  --keepout-layer M4 > /dev/null
check "a non-default spacing becomes a blockage" "$(grep -c 'LAYER M4 RECT ( 1928 1928 ) ( 2072 6072 )' kept.def)" 1
check "a tapered segment keeps no extra spacing" "$(grep -c '^BLOCKAGES 2 ;' kept.def)" 1

# A net near a new cell's M2 shapes stays an ordinary net with its wiring
hold_free() {
  python3 "$root/scripts/eco_route.py" hold --def start.def --tech-lef tech.lef --out free.def --nets free.txt \
    --cell-lef cells.lef "$@" > /dev/null && sort free.txt | tr '\n' ' '
}
echo u1 > cells.txt
check "the clock net on the M2 shape is left to the router" "$(hold_free --free-cells cells.txt)" "d e "
check "the free nets keep their wiring" "$(grep -c 'ROUTED M2 ( 9000 10220 ) ( 12000 \* )' free.def)" 1

# The free list frees the nets over shut pins, widening with each listing, and clock nets only from the second
echo "pin u1/A" > list.txt
check "a signal net over a shut pin is freed" "$(hold_free --free list.txt)" "c d "
echo "pin u1/A" >> list.txt
check "a pin listed twice frees its neighbours but no clock net beside it" "$(hold_free --free list.txt)" "c d "
echo "pin u1/A" >> list.txt
check "a pin listed three times frees the clock net beside it" "$(hold_free --free list.txt)" "c d e "
echo "area 9000 9000 9100 9100" > list.txt
check "the nets over an added cell near a violation are freed" \
  "$(hold_free --free-cells cells.txt --free list.txt)" "c d e "
echo "area 1000 19000 1100 19100" > list.txt
check "a violation far from the added cells frees nothing" "$(hold_free --free-cells cells.txt --free list.txt)" "d e "
printf 'area 2500 5500 2600 5600\n' > list.txt
check "a violation listed once frees no held wire away from the added cells" "$(hold_free --free list.txt)" "d "
printf 'area 2500 5500 2600 5600\narea 2500 5500 2600 5600\n' > list.txt
check "a violation listed twice frees the signal wires within reach, but no clock" "$(hold_free --free list.txt)" \
  "a d "
echo "net b" > list.txt
check "a net of a violation is freed" "$(hold_free --free list.txt)" "b d "
echo "pin u1/Z" > list.txt
hold_free --free list.txt 2> /dev/null
check "a shut pin that the cell lacks fails" "$?" 1

# The free list takes the shut pins from the log and the violations from the report
printf '%s\n' '[WARNING] No access point for u1/A (INV).' '[ERROR] No access point for u2/A (INV). 2 pins have none.' \
  > route.log
printf '%s\n' 'violation type: Short' '	srcs: net:a net:c' \
  '	bbox = (3.9000, 4.9910) - (4.0100, 5.0090) on Layer M2' > drc.rpt
: > list.txt
python3 "$root/scripts/eco_route.py" loosen --log route.log --pattern 'No access point for (\S+/\S+) \(' \
  --drc drc.rpt --list list.txt > /dev/null
check "the free list names the shut pins, the violation and its nets" "$(tr '\n' ' ' < list.txt)" \
  "pin u1/A pin u2/A area 3900 4991 4010 5009 net a net c "
: > empty.log
python3 "$root/scripts/eco_route.py" loosen --log empty.log --pattern 'No access point for (\S+/\S+) \(' \
  --drc missing.rpt --list list.txt 2> /dev/null
check "a failed route that names nothing fails" "$?" 1

# Wiring that the conversion does not know stops it
sed 's/( 4000 \* )/( 4000 * ) VIRTUAL ( 5000 5000 )/' start.def > virtual.def
python3 "$root/scripts/eco_route.py" hold --def virtual.def --tech-lef tech.lef --out bad.def --nets bad.txt 2> error.txt
check "virtual wiring fails" "$?" 1
sed 's/( 1000 1000 ) FS/( 1000 1000 ) E/' start.def > turned.def
echo u2 > turned.txt
python3 "$root/scripts/eco_route.py" hold --def turned.def --tech-lef tech.lef --out bad.def --nets bad.txt \
  --free-cells turned.txt --cell-lef cells.lef 2> /dev/null
check "a turned cell to free fails" "$?" 1
echo u3 > missing.txt
python3 "$root/scripts/eco_route.py" hold --def start.def --tech-lef tech.lef --out bad.def --nets bad.txt \
  --free-cells missing.txt --cell-lef cells.lef 2> /dev/null
check "a cell to free outside the DEF fails" "$?" 1

# Splice the routed net back, and fail where a net to route has no wiring
cat > routed.def <<'EOF'
NETS 1 ;
    - d ( u1 A ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 7000 ) ( 9000 * ) ;
END NETS
EOF
python3 "$root/scripts/eco_route.py" splice --def start.def --routed routed.def --nets nets.txt --out spliced.def \
  --report report.txt > /dev/null
check "the routed net is spliced" "$(grep -c 'ROUTED M2 ( 1000 7000 ) ( 9000 \* )' spliced.def)" 1
check "the held nets stay as they were" "$(diff <(grep -v '^    - d\|1000 7000' spliced.def) \
  <(grep -v '^    - d' start.def) > /dev/null; echo $?)" 0
check "the splice counts the routed nets" "$(cat report.txt)" "nets routed: 1"
printf 'NETS 0 ;\nEND NETS\n' > empty.def
python3 "$root/scripts/eco_route.py" splice --def start.def --routed empty.def --nets nets.txt --out bad.def \
  --report bad.txt 2> /dev/null
check "a net left unrouted fails" "$?" 1

echo "test_eco_route: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
