# The slow model under the fast library's name, as a session with several corners loaded writes it
s/^library (\(.*\)_SS) {$/library (\1_FF) {/
