# Content-hash stamps: a stage is redone when the hash of its inputs and tool
# versions differs from its stamp, whatever the file dates say.

stage_hash() {
    local tools=$1
    shift
    {
        eval "$tools"
        for file in "$@"; do
            printf '%s ' "$file"
            sha256sum < "$file"
        done
    } | sha256sum | cut -d' ' -f1
}

stage_current() {
    local stamp=$1 hash=$2
    shift 2
    [ -f "$stamp" ] || return 1
    [ "$(cat "$stamp")" = "$hash" ] || return 1
    for output in "$@"; do
        [ -s "$output" ] || return 1
    done
}
