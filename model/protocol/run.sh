#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model/protocol}
threads=${MODEL_THREADS:-4}
limit=300
mkdir -p "$out"

status=0

check() {
    name=$1
    source=$2
    expect=$3
    rumur --threads "$threads" --deadlock-detection off --pack-state off \
        --set-capacity 268435456 "$source" -o "$out/$name.c" > "$out/$name.gen.log" 2>&1 || {
        echo "FAIL $name: rumur did not generate the checker"
        status=1
        return
    }
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
        echo "FAIL $name: checker did not compile"
        status=1
        return
    }
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -A2 'State Space Explored' "$out/$name.log" | grep -o '[0-9]* states' | head -1)
    if [ "$code" -eq 124 ]; then
        echo "FAIL $name: past $limit s"
        status=1
    elif [ -z "$expect" ]; then
        if [ "$code" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
            echo "pass $name: $states in $seconds s"
        else
            echo "FAIL $name: see $out/$name.log"
            status=1
        fi
    elif grep -q "$expect" "$out/$name.log"; then
        echo "pass $name: fails as expected ($expect) after $states in $seconds s"
    else
        echo "FAIL $name: expected a failure with \"$expect\", see $out/$name.log"
        status=1
    fi
}

variant() {
    model=$1
    switch=$2
    expect=$3
    sed "s/^  $switch: false;/  $switch: true;/" "$here/$model.m" > "$out/${model}_$switch.m"
    check "${model}_$switch" "$out/${model}_$switch.m" "$expect"
}

check messages "$here/messages.m" ""
variant messages STEER_BY_PORT "out of order for its net"
variant messages SENT_NOT_RESAMPLED "done while an event of the delta waits"
variant messages GATE_KEEPS_OUTBOUND "outbound credits balance"
variant messages GATE_KEEPS_INBOUND "inbound credits balance"
variant messages GATE_CREDITS_AFTER_DONE "is reported done\" violated"

check queue "$here/queue.m" ""
variant queue AGE_AS_WRITTEN "popped before event A"
variant queue PORT0_ALWAYS_FIRST "popped before event A"
variant queue SAME_BUCKET_BY_INDEX "do not drain"
variant queue LATE_INTO_DONE_BUCKET "done reported while its bucket holds"
variant queue REFILL_IGNORES_ROOM "held exactly once"

exit $status
