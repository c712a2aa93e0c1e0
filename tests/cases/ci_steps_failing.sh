# Step runner on a schedule that fails in the background, in the foreground and on a step
# that is never waited for
source checks/ci_steps.sh

start background_pass sleep 2
start background_fail sh -c 'sleep 1; echo broken; exit 3'
step foreground_pass true
step foreground_fail false
start unfinished true
finish background_pass background_fail
summary
