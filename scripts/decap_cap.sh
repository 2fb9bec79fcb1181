#!/usr/bin/env bash
# usage: scripts/decap_cap.sh DECK_DIR
# prints the supply capacitance of each decap cell at TT, 0.7 V and 25 C
set -euo pipefail

deck_dir=${1:?usage: scripts/decap_cap.sh DECK_DIR}
kit=${ASAP7_KIT:-${PDK_ROOT:-/opt/pdk}/asap7}
cells=${DECAP_CELLS:-DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
flavours=${DECAP_FLAVOURS:-R L SL}
models=$kit/models/ngspice/7nm_TT.pm
osdi=$kit/models/osdi/bsimcmg.osdi

fail() {
  echo "decap: $*" >&2
  exit 1
}

command -v ngspice > /dev/null || fail "ngspice not found"
[ -r "$models" ] || fail "no models at $models"
[ -r "$osdi" ] || fail "no compact model at $osdi"
mkdir -p "$deck_dir"
cd "$deck_dir"

# one thread
export OMP_NUM_THREADS=1
printf 'osdi %s\nset num_threads=1\n' "$osdi" > .spiceinit

# cell netlists
# The compact model binds only to instances whose names start with N, and it takes the
# width from nfin and rejects W, so the M lines are renamed and lose W on a copy.
names=$(echo $cells INVx1 | sed 's/ /|/g')
for flavour in $flavours; do
  netlist=$kit/netlist/asap7sc7p5t_28_$flavour.sp
  [ -r "$netlist" ] || fail "no netlist $netlist"
  awk -v pattern="^(PM_)?($names)_ASAP7_75t_$flavour(%.*)?\$" '
    tolower($1) == ".subckt" && $2 ~ pattern { keep = 1 }
    keep { print }
    keep && tolower($1) == ".ends" { keep = 0 }
  ' "$netlist" | sed -e 's/^M/N/' -e '/^N/s/ W=[^ ]*//' > cells_$flavour.sp
  for cell in $cells INVx1; do
    grep -q "^\.subckt ${cell}_ASAP7_75t_$flavour " cells_$flavour.sp || fail "no ${cell}_ASAP7_75t_$flavour in $netlist"
  done
done

# deck with VDD held at 0.7 V and an AC drive on it
# The figure is flat within 0.01% from 1 MHz to 1 GHz and falls by 1 to 1.5% at 10 GHz
# through the gate and contact resistance, so 100 MHz is used.
# The default sparse solver loses the operating point of some cells (DECAPx2_ASAP7_75t_SL
# hung in pseudo-transient stepping), and KLU finds it.
write_deck() {
  local name=$1 include=$2 body=$3
  cat > $name.sp <<EOF
* $name supply capacitance
.include $models
$include
.temp 25
.option klu

vdd vdd 0 dc 0.7 ac 1
$body

.control
op
print all > $name.op
ac lin 1 100meg 100meg
let capacitance = -imag(i(vdd)) / (2 * pi * real(frequency)) * 1e15
echo "capacitance $&capacitance"
.endc
.end
EOF
}

run_deck() {
  local name=$1
  timeout 120 ngspice -b $name.sp > $name.log 2>&1 || fail "ngspice failed on $name.sp (see $PWD/$name.log)"
  ! grep -q '^Error' $name.log || fail "ngspice error on $name.sp: $(grep -m 1 '^Error' $name.log)"
}

read_figure() {
  local name=$1 key=$2 value
  value=$(awk -v key=$key '$1 == key { print $2 }' $name.log)
  [[ $value =~ ^[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$ ]] || fail "no $key figure in $name.log"
  echo $value
}

# known capacitors
# The second sits behind 1 kohm to show that series resistance leaves the 100 MHz figure alone.
write_deck reference_ideal "" "cideal vdd 0 10f"
write_deck reference_series "" "rseries vdd middle 1k
cseries middle 0 10f"
for name in reference_ideal reference_series; do
  run_deck $name
  figure=$(read_figure $name capacitance)
  awk -v value=$figure 'BEGIN { exit !(value > 9.99 && value < 10.01) }' || fail "$name reads $figure fF, not 10 fF"
  printf 'reference: %s 10 fF %.3f fF\n' ${name#reference_} $figure
done

# decap cells
for flavour in $flavours; do
  for cell in $cells; do
    name=${cell}_ASAP7_75t_$flavour
    write_deck $name ".include cells_$flavour.sp" "xcell 0 vdd $name"
    run_deck $name

    # The gates are held only by the cross-coupled pair, so the operating point must show
    # every NMOS gate at VDD and every PMOS gate at VSS, as the cell powers up.
    awk -v cell=$name '
      FNR == NR {
        if (tolower($1) == ".subckt") inside = ($2 == cell)
        if (inside && $1 ~ /^N/) kind[tolower("xcell." $3)] = substr($6, 1, 1)
        next
      }
      $1 in kind && $2 == "=" {
        checked++
        if (kind[$1] == "n" ? $3 < 0.69 : $3 > 0.01) wrong++
      }
      END { exit !(checked > 0 && checked == length(kind) && wrong == 0) }
    ' cells_$flavour.sp $name.op || fail "$name did not settle with its NMOS gates at VDD and PMOS gates at VSS"

    figure=$(read_figure $name capacitance)
    printf 'decap: %s %.2f fF\n' $name $figure
  done
done

# inverter input
# The Liberty input capacitance comes from the charge of a full swing and so includes the
# Miller charge, which a small-signal figure at either rail leaves out.
for flavour in $flavours; do
  name=INVx1_ASAP7_75t_$flavour
  cat > $name.sp <<EOF
* $name input capacitance
.include $models
.include cells_$flavour.sp
.temp 25
.option klu

vdd vdd 0 0.7
vin in 0 pwl 0 0 100p 0 120p 0.7 300p 0.7 320p 0 500p 0
xcell 0 vdd in out $name
cload out 0 1f

.control
tran 0.1p 500p
meas tran rise integ i(vin) from=50p to=280p
meas tran fall integ i(vin) from=250p to=480p
let swing = (fall - rise) / 2 / 0.7 * 1e15
echo "swing $&swing"
.endc
.end
EOF
  run_deck $name
  figure=$(read_figure $name swing)
  printf 'inverter: %s input %.3f fF\n' $name $figure
done
